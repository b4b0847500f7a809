Threaded scan chains
====================

Each of the top's twelve chains runs from ``scan_in[k]`` through the six chains of tile k (556 flip-flops each),
a DLLx1 lockup latch, and about 168 of the top's flip-flops to ``scan_out[k]``. ``check_floorplan.tcl`` traces
every chain through the tile and the latch, and ``scan_shift.sh`` shifts a pattern through all chains at once in
Verilator, with each tile's own final netlist, and compares every bit.

=====================================================  ========  ==========  ================================
Netlist                                                Compile   Simulation  Result
=====================================================  ========  ==========  ================================
tile final netlist (P006), Verilator                   31 s      under 1 s   6 chains of 556 pass
tile final netlist, Icarus                             29 s      34 s        same
top placed (P008) with 12 final tiles, Verilator       167 s     3 s         12 chains pass (3,503 and 3,504)
top after the clock tree with 12 final tiles           140 s     3 s         12 chains pass
top placed, Icarus                                     29 s      4,687 s     12 chains pass, same lengths
=====================================================  ========  ==========  ================================

The chain check passes on the placed and clock-tree tops, where the latch's clock reaches it from ``clk`` through
15 buffers. Its self-test (``make scan-chains-selftest``) breaks four top chains, with the latch's D cut, its
clock on ``scan_en``, the tile's chains out of order and a chain ending on a reset synchronizer, and the check
fails on exactly those. The top case of the shift self-test cuts one latch's D and ties another latch's clock
high, and both chains fail while the other ten pass.

The simulation has no delays, so it cannot see the latch's phase or a hold miss: a latch with its clock tied low
still passes. Only the structural check covers the latch. Verilator is two-state, so the Icarus run is the
four-state cross-check. The top's netlist after the clock tree has 34 cells named like nets, which Verilog does
not allow; the simulation renames them in its own copy and says so, and the ECO stage renames the nets in the
database.
