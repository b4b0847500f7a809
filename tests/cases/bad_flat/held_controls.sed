# Test controls held at 1 in functional mode. The kit's Liberty gives each clock gate's CLK to GCLK arc
# the condition (ENA) + (!ENA * SE), and OpenSTA then passes no clock through the gates (run Q001).
s/set_case_analysis 0 \[get_ports test_mode\]/set_case_analysis 1 [get_ports test_mode]/
s/set_case_analysis 0 \[get_ports scan_en\]/set_case_analysis 1 [get_ports scan_en]/
