# bench runs added by the change
+test=lane_registers +verilator+quiet
+test=lane_masks +verilator+quiet
+test=lane_timing +verilator+quiet
+test=lane_reset_core +verilator+quiet
+test=lane_reset_axi +verilator+quiet
