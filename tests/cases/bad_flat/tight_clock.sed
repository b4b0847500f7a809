# Functional clock period cut to 450 ps
s/? 10000\.0 : 943\.0}/? 10000.0 : 450.0}/
