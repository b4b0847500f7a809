# bench runs of the patched copy, one plusargs line each
+test=workload +verilator+quiet
+test=axi +verilator+quiet
+test=overrun +verilator+quiet
+test=counters +verilator+quiet
+test=reset_core +verilator+quiet
+test=reset_axi +verilator+quiet
+test=reset_both +verilator+quiet
+test=lane_registers +verilator+quiet
+test=lane_masks +verilator+quiet
+test=lane_timing +verilator+quiet
+test=lane_reset_core +verilator+quiet
+test=lane_reset_axi +verilator+quiet
