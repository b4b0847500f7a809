Mantaro-AED integration notes
=============================

The quantum error-correction controller carries eight Mantaro-AED blocks, one for each check type on each of
four [[144,12,12]] code modules. Each block (``aed_top``) is a hard macro that holds twelve decoder tiles
(``aed_tile``) on either side of a central spine, with its own clock tree from a single clock pin. It needs a
clock, two resets, a syndrome stream, an AXI4-Lite master, two test controls for its twelve scan chains and a
grid of supply bumps. These notes give what you need to place, feed and connect one block. The ports,
registers and syndrome timing are in the Mantaro-AED interface guide. Measured figures come from the tile's
sign-off run P012 and the top's run P015, each once, in a table that names its run.

These notes describe release 1.0, whose top is P015's layout. The current flow's top (layout E008, sign-off run
P022, not yet signed off) differs as follows, and the rest of these notes have not been measured on it: the die
is 499.77 x 170.64 um, since the spine is 17.82 um high; the signal pins at the west and east ends spread over
that spine, between the two rows of tiles; the bump rows stand at y = 21.33, 63.99, 106.65 and 149.31 um, on the
same straps; the top's drop is 1.73% (12.1 mV) and its power 86.3 mW; its register clock slew is 40.3 ps and
its clock skew 200.2 ps. ``make handoff`` ran whole on that layout (H002).

Outline and pins
----------------

===============  ===============================  ==============================
Item             ``aed_top`` (P015)               ``aed_tile`` (P012)
===============  ===============================  ==============================
LEF class        BLOCK                            BLOCK
Die              499.77 x 168.48 um               76.41 x 76.41 um
Signal pins      371 on the west and east edges   254 on the north edge
Pin layers       M4, M6                           M5
Supply pins      23 M9 straps a rail              14 M6 straps a rail
Signal layers    M1 to M7                         M1 to M5
Supply grid      M1, M2 rails in the spine,       M1, M2 rails, M5, M6 straps
                 M7, M8, M9 straps
===============  ===============================  ==============================

Place the block with its west edge toward the syndrome source and the AXI4-Lite master, and its east edge
toward the Pauli-frame unit. The signal pins sit in a narrow band at the spine's two ends, grouped below with y
measured from the south edge.

=====  ==============================  ====  ===  ===  ================
Edge   Ports                           Pins  M4   M6   y (um), P015
=====  ==============================  ====  ===  ===  ================
west   ``syn_*``                       81    44   37   76.944 to 82.908
west   ``s_axi_*``                     98    55   43   82.960 to 90.204
west   ``axi_phase``, ``clk``,         6     4    2    90.300 to 90.640
       ``rst_n``, ``axi_rst_n``,
       ``test_mode``, ``scan_en``
west   ``scan_in``                     12    6    6    90.732 to 91.548
east   ``cor_*``                       162   87   75   76.944 to 90.540
east   ``scan_out``                    12    7    5    90.636 to 91.548
=====  ==============================  ====  ===  ===  ================

Each pin is 0.2 um deep, 24 nm wide on M4 and 32 nm wide on M6. The pin placer spreads every bus over both
layers, so take each pin's layer and position from the LEF. The supply pins are the M9 straps, 1.6 um wide over
the full height, and the ends of the M8 straps and spine rails at the west and east edges.

Routing over the block
----------------------

The block routes its signals on M1 to M7 (P015's routing check found none above M7), and its supply grid covers
the whole die on M7, M8 and M9. Keep chip routing off M8 and M9 over the block, and route chip signals around
it. The hand-off LEF obstructs M1 to M8 over the whole die and M9 everywhere but on the supply straps, and
``make check-handoff-lef`` holds it to that (run H001 on P015's layout).

Supply and bumps
----------------

The block is fed from a bump array on M9, and each rail's bumps must be at most 50 um apart. The drop analysis
puts a bump on every second strap of each rail in four rows, VSS staggered between VDD, each an ideal source.
``scripts/bump_sources.tcl`` writes the array into the top's sign-off configuration.

====  ================  ===========  =========================  ===========================
Rail  M9 straps x (um)  Bumps        Bump x (um)                Bump rows y (um)
====  ================  ===========  =========================  ===========================
VDD   7.2 to 482.4      48 (12 x 4)  7.2 to 482.4, every 43.2   21.06, 63.18, 105.30, 147.42
VSS   4.0 to 479.2      44 (11 x 4)  25.6 to 457.6, every 43.2  as VDD
====  ================  ===========  =========================  ===========================

Each rail has a strap every 21.6 um. The static drops of the two levels add, so the plan's budget is shared
between them.

================================  ======  ===================================  =============
Figure                            Budget  Measured                             Run
================================  ======  ===================================  =============
IR drop in a tile, from its pins  0.5%    0.27% (1.88 mV, VSS)                 P012
IR drop in the top, from bumps    2.5%    1.83% (12.8 mV, VDD, ``u_tile_10``)  P015
IR drop in all                    3%      2.10%                                P012 and P015
Power at TT, workload at 943 ps   none    86.3 mW, 6.87 mW of it in each tile  P015, P012
================================  ======  ===================================  =============

The drops are static, relative to the 0.7 V supply. The drop in your package and bumps comes on top of them.

Clocks
------

==========================  ==================================  ================  ====
Figure                      func mode                           shift mode        Run
==========================  ==================================  ================  ====
``clk`` period              943 ps (1,060 MHz)                  10 ns (100 MHz)   SDC
``aclk``                    ``clk`` divided by 2, 1,886 ps      equal to ``clk``  SDC
``clk`` driver in the SDC   BUFx4_ASAP7_75t_L, ideal input      same              SDC
Uncertainty                 30 ps setup, 8 ps hold              same              SDC
``clk`` pin transition      20.8 ps SS, 14.6 ps TT, 11.4 ps FF  same              P015
``clk`` pin load            4.0 fF SS, 4.5 fF FF                same              P015
``clk`` insertion delay     0.496 ns SS, 0.379 ns TT,           0.500 ns SS,      P015
                            0.312 ns FF                         0.315 ns FF
``aclk`` insertion delay    0.561 ns SS, 0.429 ns TT,           none              P015
                            0.356 ns FF
Port register spread, SS    17.6 ps ``clk``, 71.6 ps ``aclk``   132.7 ps          P015
==========================  ==================================  ================  ====

An insertion delay is the mean clock arrival at the registers behind the ports, measured from the ``clk`` pin.
The spread is the largest distance of one such register from that mean. Drive ``clk`` with an edge no slower
than the transition above, which the block's sign-off assumed. The port budgets in the interface guide count
from the mean arrival, so clock the registers that face the block at that delay, or take the difference out of
the budgets.

``aclk`` is ``clk`` through a clock gate inside the block whose enable toggles every cycle. Its period is two
``clk`` cycles, and can stretch to three when the core reset begins or ends. Run the AXI4-Lite master on
``clk`` and let it act only at the edges that ``axi_phase`` marks. ``axi_phase`` is high in the ``clk`` cycle
that ends with an ``aclk`` rising edge. Follow it in every cycle rather than count, because the release of the
core reset leaves the phase of ``aclk`` unknown to you.

Resets
------

=============  ============  ===================================  ===================================
Reset          Minimum low   After release                        Checked by
=============  ============  ===================================  ===================================
``rst_n``      8 clk         first syndrome at the 16th clk edge  bench runs reset_core and reset_both
               cycles        after the first edge that samples    on the RTL and the final netlist
                             ``rst_n`` high, or later             (P015)
``axi_rst_n``  10 clk        a waiting request completes at the   bench runs reset_axi and reset_both
               cycles        6th aclk edge from the first that    on the RTL and the final netlist
                             samples ``axi_rst_n`` high           (P015)
=============  ============  ===================================  ===================================

Both resets are asynchronous, may be asserted at any time and enter a synchronizer on their own domain's
clock, and ``clk`` must run through both. The SDC bounds each pin's path to its synchronizer to 470 ps and drops
the removal check. The syndrome port has no ready, so a syndrome sent before the 16th edge can be lost without a
count. An AXI4-Lite request may be presented at any time and waits for ready. Reset the master together with
``axi_rst_n``. The interface guide gives the edges and the plan the reasons, each in its section Resets.

Scan
----

================  =============================================  ====
Figure            Value                                          Run
================  =============================================  ====
Chain k           ``scan_in[k]``, tile k's six chains (3,561     P015
                  flip-flops), a DLLx1 lockup latch, 167 or 168
                  top flip-flops, ``scan_out[k]``
Chain length      3,728 stages on even chains, 3,729 on odd      P015
Output            inverted on the odd chains                     P015
Shift clock       ``clk`` at up to 100 MHz                       SDC
Full load         3,729 cycles, 37.3 us at 100 MHz               P015
Shift slack       setup +4.66 ns at SS, hold +9.9 ps at FF       P015
================  =============================================  ====

In shift mode, drive ``test_mode`` and ``scan_en`` high. ``test_mode`` holds the aclk gate open, and ``scan_en``
selects the scan inputs and opens every other clock gate. In func mode both must be low. Sign-off holds the two
controls constant in each mode, and the flow bounds their paths to 10 ns, so change them with ``clk`` stopped or
at least one shift period before the next edge. Every stage inverts its data, so odd chains return it inverted.
The reset synchronizers and the aclk enable are outside the chains.

Z-type use
----------

The same block decodes Z-type syndromes, since H_Z = [B^T | A^T] is H_X reflected. Wire the Z-type check (i, j)
to syndrome input 6((-i) mod 12) + ((-j) mod 6). Read the correction with the halves swapped and reflected the
same way: Z qubit (h, i, j) is correction bit 72(1 - h) + 6((-i) mod 12) + ((-j) mod 6), where h is 0 for the
left half. The reference model tests this wiring against H_Z on random errors.

Views
-----

``make handoff`` builds both levels to their final databases, writes the views and copies them, with each
level's SDC by mode, the reference model and its vectors, into ``build/handoff``, with a SHA256SUMS list.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - How it is made
     - What checked it
   * - GDS, ``aed_top`` with the twelve ``aed_tile`` layouts merged
     - ``flow/common/finish.tcl``, then ``flow/common/stream.py`` in KLayout with the tile's GDS
     - sign-off DRC and LVS at each level (P012, P015)
   * - LEF of ``aed_top`` and ``aed_tile``
     - ``flow/common/views.tcl``, an abstract with the occupied layers blocked over the die; for the top,
       ``scripts/handoff_lef.py`` then closes M9 between the supply straps
     - the tile's by the top's macros check (P015); the top's by ``make check-handoff-lef`` (H001), which fails
       the view script's own LEF
   * - Liberty of ``aed_tile`` at SS, TT and FF
     - ``flow/common/views.tcl``, one session a corner with that corner alone loaded, flow-mode SDC without
       ``set_driving_cell``, routed parasitics
     - the top's sign-off timing (P015), and flat timing with every tile's netlist and SPEF (F002)
   * - Liberty of ``aed_top`` at SS, TT and FF
     - as the tile's
     - none
   * - Netlist of each level
     - ``flow/common/finish.tcl``
     - sign-off equivalence and gate-level simulation (P012, P015), scan shift simulation (P015)
   * - SPEF of each level
     - ``flow/common/finish.tcl``, one extraction with the kit's single RC rule set for every corner
     - sign-off parasitics check at each level (P012, P015), flat timing (F002)
   * - SDC of each level
     - the project's SDC, which chooses its mode (func or shift) by the Tcl variable ``mode``, and a plain SDC
       for each mode written by OpenSTA from the final database (``scripts/handoff_sdc.tcl``)
     - the project's SDC by sign-off's SDC, constraint and exception checks at each level (P012, P015); the plain
       files by no check
   * - Reference model and bench vectors
     - ``model/`` and ``tests/cases/``, copied by ``make handoff``; the vectors come from ``make vectors``
     - model unit tests and vector checks in ``make signoff``, top-level bench (P015)

Against flat timing with every tile's netlist and SPEF, the tile's Liberty views are optimistic by up to
50.9 ps for setup at SS, on paths into the tile's inputs, and 21.7 ps for hold at FF, on paths through its
outputs (run L001, on P015 in func mode). The views take their setup and hold checks with a sharp input edge and
no derate inside the tile, and their clock-to-output arcs carry one arrival for both checks. Time the block
flat for sign-off, or keep that much margin where you time it with the views.

The project's SDC sources the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``. Read the plain SDC of each
mode in another tool: its port budgets are written against a fixed reference pin.

What was not checked
--------------------

* The block is not signed off, in release 1.0 or before. The tile is (P018 and its release bars, P019, from a
  clean build). The release's top is P015's layout, which ends in SIGNOFF OPEN, with 50 pins on 13 nets (six
  input-port buffers among them) over the 0.32 ns slew limit at SS, worst 0.507 ns, and two aclk clock pins at
  63.3 ps against the 60 ps clock slew limit at TT; the top built from the release's own flow did not finish
  detailed routing (R005).
* ``make handoff`` has not been run whole on the N = 12 layouts. Run H001 wrote the top's LEF, Liberty and plain
  SDC from P015's final database in a scratch folder and passed the LEF check; the pin map above is read from
  P015's final layout. Take views only from a ``make handoff`` run on the final databases.
* The kit has no antenna rules, so sign-off's antenna check did not apply at either level. No other antenna
  check was run.
* The Liberty views were written with an ideal edge at every input and vary with output load only. They were
  not characterised for any other ``clk`` transition.
* DRC ran on 170 of the top's 850 windows and 36 of the tile's 64, and does not judge rules that stock blocks
  break too. The kit has no LVS deck, so sign-off traced metal and vias to the cells' pins, and the top's run
  traced the tiles to their pins only.
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, and ``scan_out`` was not compared. The scan
  shift simulation has no delays, so it cannot see the lockup latch's phase. No SDC mode holds ``test_mode`` at
  1 with ``scan_en`` at 0, so the capture cycle was not timed on its own.
* Dynamic drop and electromigration were not analysed. Flat timing does not judge slew, capacitance, fanout
  or pulse width.
