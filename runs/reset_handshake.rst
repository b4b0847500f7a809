Handshakes under reset
======================

The requirements allow no port to accept a transfer while the logic behind it is in reset. In release 1.2 the
AXI4-Lite slave's readies were aclk registers that drove the ports directly, and the resets only kept a new
ready from rising. A ready raised at the last aclk edge before a reset took hold therefore completed its
handshake at the next aclk edge, inside the reset: at F + 2 or F + 4 under ``rst_n``, with an OKAY response for a
write that the reset then undid, and at A3 under ``axi_rst_n``, where a CLEAR still cleared the counters and a
PRIOR write was lost, without a response. Release 1.3's LANE_ENABLE added a second fault: with both resets
asserted from power-up, a four-state simulation never reset it.

RTL (commit a33f872)
--------------------

The three ready ports and both handshakes are now qualified by the slave's own synchronized reset and by a copy of
the synchronized core reset. The copy takes the same input as the synchronizer's last stage and drives nothing
else, since its path from a clk edge to a ready port has one clk cycle less the port's 755 ps budget. A request
that meets a reset waits and completes after it with its response. ``bvalid`` and ``rvalid`` are not qualified,
so owed responses still complete through ``rst_n``.

In the release 1.3 patch, LANE_ENABLE takes 0xFFF again at an aclk edge in the three clk cycles after the core
reset's last action, unless a write handshake falls there. The aclk enable keeps its phase through the reset and
has no reset. With constant inputs, every register of a four-state simulation can only go from unknown to a
value that it then keeps, so no reset of the enable can give aclk known edges during a reset from power-up
without stopping it, which the plan rules out. aclk's first known edge falls at E1 + 6, inside the three cycles.

Checks before the mend (RTL of a3e93b2) and after:

- Bench, four new cases in reset_core and reset_axi (release 1.2) and in lane_reset_core and lane_reset_axi
  (release 1.3): before, handshakes at F + 2, F + 4 and A3, and LANE_ENABLE read 0xFFF after a write of 0x001;
  after, every request completes at E1 + 6 or after the slave's reset.
- ``make plan-points``: before, 10 checks fail (the run hung until its waits were bounded); after, 29 pass.
- ``make reset-xcheck-lane-enable-rtl`` (patched RTL): with the patch that lacks the tail, ``cor_valid`` is
  unknown from edge 30; with it, PASS after 330 and 334 edges. ``make reset-xcheck`` on release 1.2's RTL: PASS.
- signoff ``--only lock,design,bench``: 15 of 15 at the top and in the ECO configuration (B004).
- Top mutants: 30 of 30, 20 of 20 control (M012).

The bench's old monitor flagged a handshake only from F + 5, which is why release 1.2's bench passed.

Layout
------

The mend changes the top's RTL, so the top was laid out again (G024); the tile's RTL is unchanged.

The first top run stitched the copy into a scan chain ahead of ``write_ready``. The scan input's hold at FF
(clk into an aclk register) took ten hold buffers on the copy's output net, which also feeds the ready ports,
and at global route ``s_axi_awready`` read -42.4 ps at SS, against +59 ps of hold at FF. The copy now stays out of
the chains like the synchronizers it copies (commit c1f2fd4, ``flow/aed_top/settings.tcl``), and the second run
read at global route:

========================  ================  ==================
Path from the copy        setup at SS (ps)  hold at FF (ps)
========================  ================  ==================
``s_axi_awready``         +12.2             +46.0
``s_axi_wready``          +11.2             +46.6
``s_axi_arready``         +13.4             +44.9
========================  ================  ==================

Its path is the copy, an AND3, two buffers and the output buffer (172 ps at SS), with no hold buffer.

G024 (commit c1f2fd4, ``FLOW_THREADS=8``, ``ROUTE_THREADS=7``) built the tile and the mended top by ``make`` on
this machine, not in one call of ``make signoff``. The tile, whose RTL is unchanged, passed its whole run (P032,
SIGNOFF PASS, 27 passed; setup +25.1 ps, hold +10.2 ps) and its release bars (P033, SIGNOFF PASS, 28 passed).
Its figures differ from A009's in the fourth digit (cell area 3,559.7 um², against 3,559.6).

The top's route ended its 10th iteration with 22 markers, and the flow's repair rounds left 19 and 19, so
``make`` stopped there. All 19 lay on M2 in three spots: shorts among selector nets at (153 to 155, 77), one
short at (132, 92), and spacing between VSS and clock-tree nets at (155, 85) and (375, 85). Two sessions of
``flow/common/route_repair.tcl`` then ran by hand on round 2's database, side by side: with the wires around the
markers freed (384 nets, 7 threads) it went from 5,384 to 91 markers in six iterations and was stopped; with
the 20 cells beside the markers moved as well (``MOVE=1``, 388 nets, 6 threads) it reached 0 after its 4th
iteration (2,659 s of routing). That database went on to the flow's timing ECO (five sessions, 45 minutes) and
finish. The flow's route repair now ends with such a session when its rounds stop (commit after c1f2fd4); that
step has not yet run inside ``make``.

============================================  ==================================================
Top, G024 final                               Result
============================================  ==================================================
flow's final report                           setup +9.5 ps at SS, hold +6.5 ps at FF, 1,498 hold
                                              buffers
P034, whole sign-off run                      SIGNOFF FAIL, 27 passed; failed clocks and
                                              electrical
P034 electrical                               slew 0.473 ns at ``_11344_/A2`` (limit 0.32), on a
                                              net from ``u_tile_1`` ``corr[106]`` to the spine;
                                              9 pins at SS, among them three ``SE`` pins of
                                              ``lane_fail_count`` (0.326 ns)
P034 clocks                                   port skew at ``cor_*`` registers 56.7 ps at SS and
                                              47.7 ps at TT (limit 47.2 ps), 12 of 256 over
P034 slack, equiv, drc, lvs, ir, power,       pass; setup +9.5 ps at SS, hold +6.5 ps at FF,
bench, mutants, coverage, gatesim             power 86.1 mW
flat timing                                   FAIL: hold -2.7 ps at FF, one endpoint, in func
                                              and shift mode
targets, top and tile                         pass: hold buffers 5.55% of the top's cell area,
                                              SLVT 0%, channels 8.262 um
scan shift, twelve top chains (final)         PASS
============================================  ==================================================

The top's release bars did not run. The slew misses sit on tile outputs that drive the spine alone, which the
ECO cannot size up, and A009's layout met the same limit at 0.261 ns; the rerouted nets around the moved cells
were not yet compared with A009's. So the mend is laid out but not signed off, and release 1.2 as released
(A009) still has the fault.

Mend of the routed top (G025)
-----------------------------

Both of P034's misses, and F011's, had one cause each, read from sign-off's reports and the routed database:

- Slew. The lane selector's gates in the spine take the tiles' ``corr`` outputs over wires of up to 84 um on
  M2 and M3. ``lane_correction[250]``, from ``u_tile_1`` ``corr[106]`` at (63.5, 94.3) to ``_11344_/A2`` at
  (147.8, 92.5), had 6.2 kOhm and 43 fF; the tile's output drove it at 0.287 ns, and the far end read 0.473 ns.
  The timing ECO sizes up the drivers of such nets, and a tile's output cannot be sized (``eco: 0 drivers
  sized up for slew`` in each of G024's ECO sessions). The three scan enable pins hung on a BUFx16f with twenty
  loads 80 um across.
- Port skew and flat hold. The clock tree's leaf-span buffer ``clock_leaf_83748`` (BUFx4, added by the top's
  tree step for a leaf net over 60 um) drove six leaf buffers 70 um from its own driver: 58.5 ps of cell delay
  at SS. The twelve port registers behind it were the twelve over the limit, and the lockup latch
  ``scan_lockup_10``, which flat timing failed, hangs on one of those leaves. A trial in OpenSTA on P034's
  SPEF with that buffer as BUFx12f gave a largest port register offset of 31.1 ps at SS (60.0 before) and no
  worse setup or hold at SS, TT or FF.

A new stage between the timing ECO and the final database, ``flow/aed_top/mend.tcl`` (``make mend-aed_top``,
commit ee1ad69), applies both as rules on its own extraction of 6_2_eco: a buffer halfway to the far loads of a
net over the slew limit less 10% whose driver the ECO cannot size up, and the tree's root buffer for a leaf-span
buffer that clocks a port register more than the port skew limit less 10 ps after the mean. Its report is
``build/aed_top/reports/6_3_mend.rpt``:

==========================================  ================================  ================================
Mend of G024's routed top                   before (6_2_eco)                  after (6_3_mend)
==========================================  ================================  ================================
pins over 288 ps at SS, own extraction      33                                12, each behind a BUFx2 or BUFx4
                                                                              that the ECO can size up
largest port register offset at SS          61.5 ps                           28.1 ps
==========================================  ================================  ================================

It added 12 BUFx6f buffers (9 on tile outputs, 3 on scan enables) and sized ``clock_leaf_83748`` up to BUFx12f.
It freed 26 nets; the router reached 0 markers after 9 iterations (765 after the first, 3,152 s on 7 threads,
the 4th to 8th iterations mostly on one thread), and rerouted 422 other nets, which it lists. The route
step's stamp was written by hand for commit ee1ad69's ``flow/common/route_repair.sh``, since G024's route came
from the move session that the script now runs, run by hand on 6 threads; ``make`` then ran the mend, finish,
GDS and views (G025, ``FLOW_THREADS=8``, ``ROUTE_THREADS=7``). A first ``make eco-wires-mend-aed_top`` with
the timing ECO's rule (every net that is not freed and does not cross a changed cell keeps its wires) failed on
378 of those reroutes. The mend's rule also lets the nets that the stage lists as rerouted change, and the
check then passes: 16,228 nets unchanged, 412 listed reroutes with new wires, none unlisted. With the last ten
names cut from the list it fails (``make eco-wires-mend-selftest``).

============================================  ==================================================
Top, G025 final                               Result
============================================  ==================================================
P035, whole sign-off run (``--record``)       SIGNOFF PASS, 29 passed
P035 slack                                    setup +10.5 ps at SS (``core_reset_copy`` to
                                              ``s_axi_wready``), +42.8 ps inside; hold +7.3 ps
                                              at FF (``shift_y[14]`` to ``shift_x[17]`` SI)
P035 electrical                               worst slew 0.318 ns at ``place3092/A`` (limit 0.32)
P035 clocks                                   port skew on clk 25.4 ps at SS, 24.7 at TT, 24.1
                                              at FF (limit 47.15); clock slew 55.4 ps at TT
P035 ir, power                                1.93% on VDD; 86.1 mW
P036, release bars                            SIGNOFF PASS, 30 passed
F012, flat timing                             PASS: setup +10.0 ps at SS; hold +7.3 ps (func)
                                              and +6.8 ps (shift) at FF
targets, top                                  pass, 13 of 13: hold buffers 5.54% (1,498), SLVT 0%,
                                              channels 8.262 um
scan shift, twelve top chains (final)         PASS
four-state reset simulation, final netlists   PASS after 495 edges (top's and tiles' final
                                              netlists); ``make reset-xcheck`` on the RTL: PASS
``make eco-wires-mend-aed_top``               PASS
============================================  ==================================================

With the tile's P032 and P033 on G024, both levels of the mended design pass their whole runs and release bars:
this is release 1.2.1. Release 1.2 as released (A009) keeps the fault.
