Mantaro-AED integration notes
=============================

The quantum error-correction controller carries eight Mantaro-AED blocks, one for each check type on each of
four [[144,12,12]] code modules. Each block (``aed_top``) is a hard macro that holds twelve decoder tiles
(``aed_tile``) in two rows on either side of a central spine, with its own clock tree from a single clock pin.
It needs a clock, two resets, a syndrome stream, an AXI4-Lite master, two test controls for its twelve scan
chains and a grid of supply bumps. These notes give what chip integration needs to place, feed and connect one
block. The ports, registers and syndrome timing are in the Mantaro-AED interface guide.

Every figure names the run that measured it (the table of runs lists them). The layout is that of run A009, one
call of ``make signoff`` from a clean checkout of commit 4cf5c31 (release 1.2), which built both levels and
signed them off in the same call. I002 (``make integration-figures``) measured the pin map and the clock figures
on that layout, Q002 (``make shift-hold``) the shift-mode hold, F010 (``make flat-timing``, in the call) flat
timing, and L003 (``make liberty-vs-flat``) the tile's timing views against flat timing.

Outline and pins
----------------

===============  ===============================  ==============================
Item             ``aed_top``                      ``aed_tile``
===============  ===============================  ==============================
LEF class        BLOCK                            BLOCK
Die              499.77 x 170.64 um               76.41 x 76.41 um
Signal pins      371 on the west and east edges   254 on the north edge
Pin layers       M4, M6                           M5
Supply pins      23 M9 straps a rail, and the     14 M6 straps a rail
                 M1, M2 and M8 ends at the
                 west and east edges
Signal layers    M1 to M7                         M1 to M5
Supply grid      M1, M2 rails, M7, M8, M9 straps  M1, M2 rails, M5, M6 straps
===============  ===============================  ==============================

Place the block with its west edge toward the syndrome source and the AXI4-Lite master, and its east edge
toward the Pauli-frame unit. The signal pins sit in a narrow band at the spine's two ends, grouped below with y
measured from the south edge (I002, from the hand-off LEF).

=====  ==============================  ====  ===  ===  ================
Edge   Ports                           Pins  M4   M6   y (um)
=====  ==============================  ====  ===  ===  ================
west   ``syn_*``                       81    47   34   76.928 to 83.808
west   ``s_axi_*``                     98    54   44   83.856 to 92.192
west   ``axi_phase``, ``clk``,         6     5    1    92.256 to 92.712
       ``rst_n``, ``axi_rst_n``,
       ``test_mode``, ``scan_en``
west   ``scan_in``                     12    6    6    92.784 to 93.728
east   ``cor_*``                       162   100  62   76.928 to 92.576
east   ``scan_out``                    12    6    6    92.640 to 93.728
=====  ==============================  ====  ===  ===  ================

Each pin is 0.2 um deep, 24 nm wide on M4 and 32 nm wide on M6. Every bus is spread over both layers, so
take each pin's layer and position from the LEF or from the pin table ``flow/aed_top/pins.tcl``. The outline and
the pin map are fixed at release 1.2's values: the floorplan places every pin from that table and stops if a
port and the table disagree, so they do not move between builds or releases (run G022). ``clk`` is on M4 at
x = 0, y = 92.352 to 92.376 um. The tile's outline is fixed at 76.41 um in the same way. The supply pins are the M9 straps, 1.6 um wide over the full height (VDD from
x = 7.2 to 482.4 um, VSS from 4.0 to 479.2 um, each rail every 21.6 um), and the ends of the M8 straps and of
the M1 and M2 rails at the west and east edges.

Routing over the block
----------------------

The block routes its signals on M1 to M7 (sign-off's routing check in A009 found none above M7), and its supply
grid covers the whole die on M7, M8 and M9. Keep chip routing off M8 and M9 over the block, and route chip
signals around it. The hand-off LEF obstructs M1 to M8 over the whole die and M9 everywhere but on the supply
straps. ``make check-handoff-lef`` holds it to that; it ran in A009's ``make handoff`` and passed.

Supply and bumps
----------------

The block is fed from a bump array on M9, and each rail's bumps must be at most 50 um apart. The drop analysis
puts a bump on every second strap of each rail in four rows, VSS staggered between VDD, each an ideal source.
``scripts/bump_sources.tcl`` writes the array into the top's sign-off configuration (I002).

====  ================  ===========  =========================  ===========================
Rail  M9 straps x (um)  Bumps        Bump x (um)                Bump rows y (um)
====  ================  ===========  =========================  ===========================
VDD   7.2 to 482.4      48 (12 x 4)  7.2 to 482.4, every 43.2   21.33, 63.99, 106.65, 149.31
VSS   4.0 to 479.2      44 (11 x 4)  25.6 to 457.6, every 43.2  as VDD
====  ================  ===========  =========================  ===========================

The bump pitch along a row is 43.2 um and between rows 42.66 um. The static drops of the two levels add, so the
budget of 3% is shared between them: 0.5% for a tile from its pins and 2.5% for the top from its bumps.

================================  ======  ======================================  =========
Figure                            Budget  Measured                                Run
================================  ======  ======================================  =========
IR drop in a tile, from its pins  0.5%    0.27% (1.88 mV, VSS)                    A009
IR drop in the top, from bumps    2.5%    1.83% (12.8 mV, VDD); VSS 1.55%         A009
IR drop in all                    3%      2.10%                                   A009
Power at TT, workload at 943 ps   none    86.3 mW, 6.87 mW of it in each tile     A009
================================  ======  ======================================  =========

The drops are static, relative to the 0.7 V supply. The drop in your package and bumps comes on top of them.

Clocks
------

==========================  ======================================  ==================  ======
Figure                      func mode                               shift mode          Run
==========================  ======================================  ==================  ======
``clk`` period              943 ps (1,060 MHz)                      10 ns (100 MHz)     SDC
``aclk``                    ``clk`` divided by 2, 1,886 ps          equal to ``clk``    SDC
``clk`` driver in the SDC   BUFx4_ASAP7_75t_L, ideal input          same                SDC
Uncertainty                 30 ps setup, 8 ps hold                  same                SDC
``clk`` pin transition      20.7 ps SS, 14.6 ps TT, 11.4 ps FF      same                I002
``clk`` pin load            3.96 fF SS, 4.14 fF TT, 4.41 fF FF      same                I002
``clk`` insertion delay     500 ps SS, 383 ps TT, 317 ps FF         505 ps SS, 320 ps   I002
                                                                    FF
``aclk`` insertion delay    580 ps SS, 445 ps TT, 368 ps FF         none                I002
==========================  ======================================  ==================  ======

The insertion delay is the mean clock arrival at the top's registers, measured from the ``clk`` pin with the
corner's nominal delays; the port budgets of the interface guide count from the register nearest it. The
registers behind each group of ports see the clock as follows (I002, func mode; the same in shift mode):

===================================  ===============  ===============  ===============
Registers                            SS (ps)          TT (ps)          FF (ps)
===================================  ===============  ===============  ===============
behind ``syn_*`` (81)                517 to 524       399 to 405       330 to 337
behind ``cor_*``, ``axi_phase``      494 to 520       375 to 399       304 to 332
(163)
behind the AXI4-Lite inputs (127)    561 to 622       435 to 475       364 to 391
behind the AXI4-Lite outputs (38)    605 to 622       459 to 475       376 to 391
===================================  ===============  ===============  ===============

Drive ``clk`` with an edge no slower than the transition above, which the block's sign-off assumed. The port
budgets count from the mean arrival, so clock the registers that face the block at that delay, or take the
difference out of the budgets. Sign-off times the block with 5% derates on every cell and wire delay.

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
               cycles        after the first edge that samples    on the RTL and, in sign-off's
                             ``rst_n`` high, or later. A waiting  gate-level simulation, on the final
                             request completes at the 6th or      netlist (A009)
                             later.
``axi_rst_n``  10 clk        a waiting request completes at the   bench runs reset_axi and reset_both,
               cycles        6th aclk edge from the first that    as above (A009)
                             samples ``axi_rst_n`` high
=============  ============  ===================================  ===================================

Both resets are asynchronous, may be asserted at any time and enter a synchronizer on their own domain's
clock, and ``clk`` must run through both. The SDC bounds each pin's path to its synchronizer to 470 ps and drops
the removal check. The syndrome port has no ready, so a syndrome sent before the 16th edge can be lost without a
count. An AXI4-Lite request may be presented at any time and waits for ready. The slave completes no handshake
while either reset holds. A ready that it raised just before a reset takes hold is withdrawn before the next
aclk edge, so the master samples it low, and the request completes after the reset with its response. Reset
the master together with ``axi_rst_n``. The interface guide gives the edges and the plan the reasons, each in
its section Resets.

Scan
----

================  =============================================  ==========
Figure            Value                                          Run
================  =============================================  ==========
Chain k           ``scan_in[k]``, tile k's six chains (3,561     A009
                  flip-flops), a DLLx1 lockup latch, 167 or 168
                  top flip-flops, ``scan_out[k]``
Chain length      3,728 stages on even chains, 3,729 on odd      A009
Output            inverted on the odd chains                     A009
Shift clock       ``clk`` at up to 100 MHz                       SDC
Full load         3,729 cycles, 37.3 us at 100 MHz               A009
Shift hold        +10.4 ps at FF at the top, +10.0 ps on the     Q002
                  tile's scan inputs, every register clocked;
                  +7.8 ps in flat timing                         F010
================  =============================================  ==========

The chain figures come from the scan shift simulation of A009's final netlists, which shifted all twelve chains.
In shift mode, drive ``test_mode`` and ``scan_en`` high. ``test_mode`` holds the aclk gate open, and ``scan_en``
selects the scan inputs and opens every other clock gate. In func mode both must be low. Sign-off holds the two
controls constant in each mode, and the flow bounds their paths to 10 ns, so change them with ``clk`` stopped or
at least one shift period before the next edge. Every stage inverts its data, so odd chains return it inverted.
The reset synchronizers and the aclk enable are outside the chains.

After shift mode, apply both resets before the first access or syndrome, because a scan load leaves every scan
flip-flop at any value.

Z-type use
----------

The same block decodes Z-type syndromes, since H_Z = [B^T | A^T] is H_X reflected. Wire the Z-type check (i, j)
to syndrome input 6((-i) mod 12) + ((-j) mod 6). Read the correction with the halves swapped and reflected the
same way: Z qubit (h, i, j) is correction bit 72(1 - h) + 6((-i) mod 12) + ((-j) mod 6), where h is 0 for the
left half. The reference model tests this wiring against H_Z on random errors (``make model-test``).

Views
-----

``make handoff`` builds both levels to their final databases, writes the views and copies them, with each
level's SDC by mode, the reference model and its vectors, into ``build/handoff``, with a SHA256SUMS list. It ran
whole in A009.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - How it is made
     - What checked it
   * - GDS, ``aed_top`` with the twelve ``aed_tile`` layouts merged
     - ``flow/common/finish.tcl`` (at the top after its mend on the routed wires, ``flow/aed_top/mend.tcl``),
       then ``flow/common/stream.py`` in KLayout with the tile's GDS
     - sign-off DRC and LVS at each level (A009; release 1.2.1's in P032 and P035)
   * - LEF of ``aed_top`` and ``aed_tile``
     - ``flow/common/views.tcl``, an abstract with the occupied layers blocked over the die; for the top,
       ``scripts/handoff_lef.py`` then closes M9 between the supply straps
     - the tile's by the top's macros check (A009); the top's by ``make check-handoff-lef`` (A009), which fails
       the view script's own LEF
   * - Liberty of ``aed_tile`` at SS, TT and FF
     - ``flow/common/views.tcl``, one session a corner with that corner alone loaded, flow-mode SDC without
       ``set_driving_cell``, routed parasitics
     - the top's sign-off timing (A009), and flat timing with every tile's netlist and SPEF (F010, L003)
   * - Liberty of ``aed_top`` at SS, TT and FF
     - as the tile's
     - none
   * - Netlist of each level
     - ``flow/common/finish.tcl``
     - sign-off equivalence and gate-level simulation (A009), scan shift simulation (A009)
   * - SPEF of each level
     - ``flow/common/finish.tcl``, one extraction with the kit's single RC rule set for every corner
     - sign-off parasitics check at each level (A009), flat timing (F010)
   * - SDC of each level
     - the project's SDC, which chooses its mode (func or shift) by the Tcl variable ``mode``, and a plain SDC
       for each mode written by OpenSTA from the final database (``scripts/handoff_sdc.tcl``)
     - the project's SDC by sign-off's SDC, constraint and exception checks at each level (A009); the
       plain files by no check
   * - Reference model and bench vectors
     - ``model/`` and ``tests/cases/``, copied by ``make handoff``; the vectors come from ``make vectors``
     - model unit tests and vector checks in ``make signoff`` (A009), top-level bench (A009)

The tile's Liberty views against flat timing with every tile's netlist and SPEF (L003, func mode): the largest
difference in slack on a path through a tile's pins is 40.33 ps of setup at SS, on ``u_tile_7/shift_x[0]``
(the view optimistic, flat slack +472.81 ps), and 21.44 ps of hold at FF, on the scan loop through
``u_tile_3/scan_in[3]`` (the view optimistic, flat slack +127.52 ps). Where hold is tight the view is optimistic
by 15.84 ps (``u_tile_1/scan_out[5]``: +23.65 ps in the view, +7.81 ps flat); on release 1.1's layout (L002) the
largest differences were 33.99 ps of setup and 25.63 ps of hold. The views take their setup and hold checks with a sharp input edge and no
derate inside the tile, and their clock-to-output arcs carry one arrival for both checks. Time the block flat for
sign-off, or keep that much margin where you time it with the views. The top's flow adds 25 ps to the hold
uncertainty at the tiles' clock pins for this error, more than L003's largest difference and 0.63 ps less than
L002's.

The project's SDC sources the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``. Read the plain SDC of each
mode in another tool: its port budgets are written against a fixed reference pin.

What was not checked
--------------------

* A session on the kit's Liberty that holds ``test_mode`` and ``scan_en`` at 1 passes no clock through a clock
  gate (Q001). Flat timing (F010) and ``make shift-hold`` (Q002) leave the controls free and clock every
  register; the tile's flow still holds them in its ECO's shift session, which therefore times only the tile's
  ungated registers.
* The kit has no antenna rules, so sign-off's antenna check did not apply at either level. No other antenna
  check was run.
* The Liberty views were written with an ideal edge at every input and vary with output load only. They were
  not characterised for any other ``clk`` transition.
* DRC ran on 180 of the top's 900 windows and 36 of the tile's 64 (A009), not over the whole of either die, and
  does not judge rules that stock blocks break too. The kit has no LVS deck, so sign-off traced metal and vias to the cells' pins, and the top's run traced the tiles to their
  pins only.
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, and ``scan_out`` was not compared. The scan
  shift simulation has no delays, so it cannot see the lockup latch's phase. No SDC mode holds ``test_mode`` at
  1 with ``scan_en`` at 0, so the capture cycle was not timed on its own.
* Dynamic drop and electromigration were not analysed. Flat timing does not judge slew, capacitance, fanout
  or pulse width.
* The top's Liberty view and the plain SDC files were checked by no tool.
