First whole sign-off of the top
===============================

Run P010 finished the routed top of R001 (fill, extraction, netlist, SPEF and GDS with the tiles' GDS merged)
and ran ``signoff run signoff/aed_top.toml --record`` whole, at commit 6b0eaf1's flow (before the ``[[allow]]``
entries for the unread AXI4-Lite inputs were added)::

    SIGNOFF FAIL aed_top (not signed off): 25 passed; failed: structure, drc, slack, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.015689 ns (at least 0), u_clock_reset.core_reset_n$_DFF_P_/QN to
      u_counters.u_counter_gate.u_icg/ENA; 1 of 5134 endpoints miss
    fail hold/shift/FF: -0.026328 ns (at least 0), s_axi_bready to s_axi_bvalid$_SDFFE_PN0P_/D;
      21 of 5134 endpoints miss, by 0.2729 ns in all
    fail slew/func/SS: 40 pins over; worst u_counters.win_count[102]$_SDFF_PP0_/SE 0.3763 ns (at most 0.32)
    fail rule/V6.S.1-2-3: 13318 of 'Min. spacing between V6 : 45nm' at (165.22, 80.73) in aed_top ...
      (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
    fail unread_input: 32 unread inputs not listed under [[allow]] ...

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, placement, macros, grid,
routing, power, ir, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, levels and goals.

=========================  ==========  =========================  ==========
Figure                     Value       Figure                     Value
=========================  ==========  =========================  ==========
setup slack, func, SS      -15.7 ps    hold slack, func, FF       +9.5 ps
setup slack, shift, SS     +465.8 ps   hold slack, shift, FF      -26.3 ps
IR drop, bumps as sources  1.98%       router markers             0
clock skew                 107.0 ps    clock slew                 47.7 ps
power (tiles 64.7 mW)      68.4 mW     placed cells               14,199
mutants, all               93.3%       mutants, control           100%
lines                      100%        branches                   100%
=========================  ==========  =========================  ==========

The structure failure listed 32 AXI4-Lite inputs that no register reads (the byte offset of the address, the
write data above bit 6 and the strobes above byte 0, as the interface guide defines them) and bit 0 of each
response, which is always 0. They are now listed under ``[[allow]]`` with those reasons, and
``signoff run --only structure`` passes. The IR drop of the top, 1.98% with each bump as a source, and the
tile's own 0.27% add up to 2.25%, within the 3% limit and the 2.5% share of the top.

Run P011 repeated the whole run at commit 8345b03 (same layout, the ``[[allow]]`` entries and the pending list
in place), without ``--record``::

    SIGNOFF OPEN aed_top (not signed off): 27 passed; open: drc, slack, electrical; not applicable: frozen,
      antenna, rebuilt, faults
    PASS  record       21 of 21 items passed

What stays open, each in ``signoff/pending``:

* The counters' gate enable misses setup by 15.7 ps. Its launching flip-flop is clocked at the registers'
  target, about 500 ps, and the gate on its column tap at about 330 ps, because the 864 registers below it
  need the rest of the tree. Moving the enable's logic or clocking the gate later is the next step.
* Shift-mode hold on 21 input paths at FF, such as ``s_axi_bready`` to ``s_axi_bvalid``. The flow's own mode
  times the ports with func budgets, so it never repaired them for the shift mode's zero input delay.
* Slew on 40 scan-enable pins of the counters, which repair saw only with estimated wires.
* V6 spacing in the top grid's via stacks, which needs a cut pitch on the M2-to-M7 connection and therefore a
  new grid, placement and route.

The project's own checks on the same final database: the targets check passed (0% SLVT, hold buffers 4.56% of
cell area, channels 8.316 um with no cell in them); the scan shift simulation of the final netlists passed on
all twelve chains; flat timing failed on two setup endpoints in func mode at SS (-32.2 ps on ``scan_in[11]`` to
the first flip-flop of tile 11's chain, and -16.8 ps on the counters' gate enable) and one hold endpoint in
shift mode at FF (-1.5 ps on ``scan_in[1]`` to tile 1), with every net annotated. The scan input's setup path
is false in func mode, but the scan flip-flop's SI check carries no condition on SE, so flat timing keeps it.

Clock arrival across the hierarchy
----------------------------------

Flat timing reports the clock's arrival at every register, the tiles' included, in each session. In func mode
(late arrivals with derates, ps)::

    region     clock  registers   SS min   SS max   SS mean   FF min   FF max   FF mean
    aed_top    clk         1900    476.5    516.3     500.7    293.3    325.3     311.3
    aed_top    aclk         131    507.3    592.2     528.2    318.0    381.0     336.0
    u_tile_0   clk         3336    481.3    509.9     493.7    307.6    334.5     317.2
    u_tile_6   clk         3336    455.2    483.6     467.6

Over the top's clk registers and all twelve tiles the arrivals at SS lie between 455.1 and 516.3 ps, so the
top's registers, balanced against the insertion delay that the tile's view gives, sit within 33 ps of the
tiles' mean arrivals (467.5 to 494.0 ps). Only u_tile_0's FF row and u_tile_6's SS row are shown here; the
reports in ``build/flat_timing/*/register_latency.rpt`` hold every region.

