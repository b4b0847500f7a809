# Per-decode lane enable copy without the core reset

# tie low the core reset input of each copy flop's next-state gate
/ eco_lane_decode_next_[0-9][0-9]* (/,/;/s/\.C([^)]*)/.C(1'b0)/
