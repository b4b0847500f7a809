The top at N = 12
=================

These runs rebuilt ``aed_top`` around the N = 12 tile (P012), with the fixes for the four classes that run P010
left open: the grid's V6 spacing, the counters' clock-gate enable, shift-mode hold on the AXI4-Lite inputs and the
scan enable's slew. Placement and the tree ran with ``THREADS=8``, detailed routing with ``ROUTE_THREADS=12``.
The layout's commit is 915422f for the flow, with the ECO stage of 7ab5e4d and the later fixes to it that the ECO
section names.

Placement, tree and global route (P013, G004)
---------------------------------------------

The die is 499.77 x 168.48 um: six columns at a pitch of 84.672 um around the 76.41 um tiles, channels of
8.262 um and a spine of 15.66 um. The grid's M2-to-M7 stacks now have a 0.078 um cut pitch; the grid alone gives
no V6 spacing marker in the kit's deck (``make grid-drc``), against 18,557 for the grid of P010.

After the tree, the new session in shift mode at FF found what the flow's own mode never timed::

    5_cts_shift_ff_before_repair    hold WNS -54.9 ps, TNS -731.3 ps, 56 failing endpoints
    5_cts_shift_ff                  hold WNS +12.0 ps, 0 failing endpoints

The same session moved three clock-gate enable pins to the roots of their buffer chains, among them the
counters' gate (``_18617_/C moved from net2528 to _09500_``), and one more after global route. Global route
needed 17 extra overflow passes (34 at N = 9) and ended with no overflow. Every clock-gate enable after global
route, func mode at SS:

==========================================  ========  =======
Enable                                      Setup ps  Hold ps
==========================================  ========  =======
``u_clock_reset.u_aclk_gate.u_icg/ENA``     +501.6    +311.5
``u_counters.u_counter_gate.u_icg/ENA``     +119.9    +297.2
``u_register_file.u_register_gate.u_icg``   +461.5    +413.3
==========================================  ========  =======

The counters' enable had +33.8 ps here at N = 9 and ended at -15.7 ps after routing (P010); the two buffers of
the reset's fanout tree that it sat behind took 270 ps.

Detailed route (R003)
---------------------

Detailed routing went from 17,663 markers after the first iteration to 0 at the 32nd, in 1 h 41 min 54 s on 12
threads (peak memory 28.9 GB). The routed timing from the mode reports, before the ECO: -8.2 ps of setup at SS
on two AXI4-Lite read paths, whose inputs carry the hold buffers of the shift-mode repair, and -11.3 ps of hold
at FF on ten endpoints. The ECO's own extraction of the same wires read -4.8 ps and +9.9 ps; the difference
between the two sessions was not traced.

Timing ECO (E001 to E005)
-------------------------

``flow/common/eco.sh`` runs the stage's sessions in turn, shift hold at FF, then func at SS, then func at FF,
each from its own extraction. Five runs on the routed top:

=====  ====================================  ===============================================================
Run    Stage reached                         Result
=====  ====================================  ===============================================================
E001   shift at FF                           ``DPL-0011 Padding check failed (6)`` on the lower row's tiles,
                                             which any ``detailed_placement`` of 6_route gives; macros are
                                             now made FIRM, and the stage checks its own new and resized
                                             cells for overlaps when the placement check fails
E002   func at SS                            crashed in ``grt::GlobalRouter::addDirtyNet`` when repair sized a
                                             cell; the incremental route now starts before the repair
E003   all three sessions                    5 cells (4 sized up, 1 buffer), 13 nets routed again, 0 markers;
                                             its final layout is the one that P014 signed
E004   func at SS, 13 slew drivers sized up  the router left one M3 short to a VDD via stack after 64
                                             iterations (18 min 42 s), which it could not clear with the
                                             other nets held; sizing for slew is now off at the top
E005   all three sessions                    as E003: 5 cells, 13 nets routed again, 9 of the 32 crossing
                                             nets rerouted, 16,527 nets held, 0 markers after 3 min 18 s
=====  ====================================  ===============================================================

E005 took func setup at SS from -4.8 ps to +11.1 ps. The shift session and the func session at FF found nothing
to repair. The wire check on E005, ``scripts/eco_wires.tcl`` from 6_route to 6_2_eco::

    eco_wires: nets crossing a changed cell on M1 or M2 32 (7 with new wires)
    eco_wires: nets compared 16526, unchanged 16526, changed 0
    eco_wires: nets freed by the stage 22, rewired but not freed 0
    eco_wires: PASS

On the routed N = 12 tile with nothing failing, both sessions keep the database byte for byte (the result's MD5
is the source's). With margins forced up (``ECO_SETUP_MARGIN=40 ECO_HOLD_MARGIN=20``, a scratch copy), the shift
session changed 30 cells and routed 60 nets with 0 markers in 3 min 55 s, and the func session changed 1,595
cells and routed 3,161 nets, and 171 of the crossing nets, with 0 markers in 16 min 57 s; the wire check then
compared 21,394 untouched nets and found none changed. The wire check's self-test could not damage that copy,
since no routed net lay 10 um from every changed cell, so it ran on the top's E005 instead.

Sign-off (P014, P015)
---------------------

P014 ran whole on E003's final layout, with the same slack as E005's, and ended in SIGNOFF FAIL on the
project's side only: the pending rows for slack and DRC no longer failed and had to go, the scan inputs' new false path
in func mode needed a ``[[crossing]]`` entry as a static input, and the clock slew at TT was new. DRC found no
V6 spacing marker. P015 is the whole run on the final layout (E005), with ``--record``; its figures equal
P014's::

    SIGNOFF OPEN aed_top (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        36 of 36 items passed
    PASS  crossings    5 of 5 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 170 of the die's 850 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 50 pins over; worst _18361_/B 0.5072 ns (at most 0.32)
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 63.283 ps (at most 60), s_axi_rdata[2]$_DFFE_PP_/CLK; 2 of 2031 pins over

=========================  =========  =========================  =========
Figure                     P010, N=9  Figure                     P015, N=12
=========================  =========  =========================  =========
setup slack, func, SS      -15.7 ps   setup slack, func, SS      +11.1 ps
hold slack, shift, FF      -26.3 ps   hold slack, shift, FF      +9.9 ps
V6 spacing markers         13,318     V6 spacing markers         0
slew over 0.32 ns          40 pins    slew over 0.32 ns          50 pins
IR drop                    1.98%      IR drop                    1.83%
mutants, all / control     93 / 100%  mutants, all / control     100 / 100%
placed cells               14,199     placed cells               14,641
=========================  =========  =========================  =========

DRC ran, as sign-off does for a block of this size, on 170 of the die's 850 windows, so a marker elsewhere is
not excluded.

Correction path (review finding R11), final top at SS in func mode, from ``scripts/correction_path.tcl``::

    column 0 to the centre register   u_tile_1 to u_selector.centre_correction[15]   +261.4 ps
    centre register to the east end   centre_correction[93] to cor_bits[93]          +286.0 ps

Flat timing of the final top with every tile's netlist and SPEF (``make flat-timing``)::

    run        setup WNS setup TNS  failing  hold WNS  hold TNS  failing unannotated  seconds
    func_ss         11.1       0.0        0      27.6       0.0        0           0      189
    shift_ss       464.4       0.0        0      27.6       0.0        0           0      138
    func_ff        194.6       0.0        0       9.6       0.0        0           0      197
    shift_ff       467.6       0.0        0       9.6       0.0        0           0      137
    FLAT TIMING PASS

The targets check passes on the final top (0% SLVT, hold buffers 6.54% of cell area, channels 8.262 um with no
cell in them), and the scan shift simulation of the final netlists passes on all twelve chains.

Open
----

- Slew: 50 pins over 0.32 ns at SS, worst 0.507 ns, on 13 nets. repair_design with a 20% slew margin held on the
  estimated and globally routed wires but not on the routed ones, and sizing the drivers in the ECO left the short
  of E003.
- Clock slew: 63.3 ps at TT against 60 ps on two register clock pins of the aclk domain (69.5 ps at SS, under the
  ECO's 72 ps limit for the slow corner).
- The two mode reports after detailed routing and the ECO's extraction disagree by a few picoseconds.

Slew and clock slew at their causes (G005, R004)
------------------------------------------------

Reading P015's routed top at SS showed the cause of both open items.

- Slew. Each stage of the top ended with two fast-corner sessions (the flow's repair at FF, then the shift-mode
  hold session at FF). They add hold buffers and move the clock-gate enables, and no slow-corner repair followed
  them. At the end of P015's global route the same nets already read 359 to 387 ps at SS on the global routes,
  and a plain ``repair_design -slew_margin 20`` at SS on that database cleared all 87 violations. The worst nets
  were 108 to 172 um long behind x1 and x2 drivers: six input-port buffers (``input3507``, BUFx2, 12 loads from
  x = 0.1 to 137 um), one repair buffer and the register file's gate enable (AO21x1, one load 108 um away, where
  a 20% margin left 289 ps at global route). Routed, these read 29 to 36% over their global-route estimate.
- Clock slew. The leaf ``clknet_2_3_0_aclk`` kept four ``s_axi_rdata`` registers beside its driver and also
  carried an 81 um wire to the buffer of a far span, which the leaf split had given a buffer of its own while the
  span beside the driver got none.

The fixes, in commit be8dc77: the top's last session of each stage now repairs slew in func mode at SS, with a 30%
margin and no unbuffered wire over 100 um (``mode_slew_margin``, ``mode_max_wire_length``); and every span of a
split leaf gets a buffer, with the tree builder's dummy loads left on the driver. Placement and the tiles are
those of P013 and P012.

After the tree the leaf split added 10 buffers (7 before). At global route (G005), with 16 extra overflow passes
and no overflow left::

    6_1_global_route_shift_ff   RSZ-0037 Found 489 long wires, RSZ-0038 Inserted 521 buffers in 494 nets
    6_1_global_route_func_ss    RSZ-0034 Found 36 slew violations, RSZ-0038 Inserted 66 buffers in 37 nets
    6_1_global_route_func_ss    ss clock pin slew ps 61.5 (shift_x[2]$_SDFFE_PN0P_/CLK)

=================================  ==============  ==============
Global route, mode reports         G004 (P015)     G005
=================================  ==============  ==============
setup WNS, func, SS                +21.8 ps        +10.3 ps
hold WNS, func and shift, FF       +12.0 ps        +12.0 ps
register clock pin slew, SS        67.7 ps         61.5 ps
cells, without taps and tiles      14,640          14,948
cell area                          1,910.4 um2     2,084.0 um2
=================================  ==============  ==============

The wire limit buffered 905 nets over the tree and global route (411 and 494), and cell area grew 9.1%.

Detailed routing of G005 (R004) did not converge in the session. It started at 20:26 on 12 threads and went
from 14,377 markers after the first iteration to 76 after the 24th and 91 after the 25th, at 00:05, where R003
had reached 0 at its 32nd iteration in 1 h 42 min. From the 20th iteration on, the markers are M3 shorts
between signal nets and VDD or VSS, inside the spine (y from 77 to 91 um) at a few x positions (about 34.6,
67, 77.5, 78.5, 88.5, 89.5, 121 to 122, 142 and 153 um), where the grid's M2-to-M7 via stacks cross the spine and
the repair's new buffers crowd the pins around them::

    [INFO DRT-0199]   Number of violations = 88.
    Viol/Layer          M2     M3
    EOL                  3      0
    Metal Spacing        1      2
    Short                3     70
    eolKeepOut           9      0

The 26th iteration ran on one thread for 50 minutes without ending, and the route was stopped at 00:55 to land,
so G005's layout has no ECO, final database or sign-off run. Its slew and clock-slew fixes are judged at global route only. Before the layout is run again, the
spine needs room at the via stacks: the wire limit can go (the slow-corner session alone cleared every slew
violation of P015's global route in the probe above, but it left the gate enable at 289 ps), the limit can rise,
or the via stacks in the spine can be thinned or given placement blockages.

The wire limit at 120 um (G006)
-------------------------------

Of the three ways listed above, the first without its gap is the cheapest to judge: a wire limit of 120 um in
place of 100 (``mode_max_wire_length``, commit fc64564), with the slow-corner session and the leaf split kept.
By half-perimeter, 413 nets of P015's layout are longer than 100 um, 96 longer than 120 and 34 longer than 140;
the nets that broke the slew limit in P015 were 108 to 172 um long, and those under 120 um are left to the
slew session's 30% margin. The flow ran again from the tree on P013's placement, with the tiles of P012::

    5_cts_shift_ff              RSZ-0037 Found 95 long wires, RSZ-0038 Inserted 100 buffers in 97 nets
    5_cts_func_ss               RSZ-0034 Found 14 slew violations, RSZ-0038 Inserted 9 buffers in 7 nets
    6_1_global_route_shift_ff   RSZ-0037 Found 323 long wires, RSZ-0038 Inserted 345 buffers in 335 nets
    6_1_global_route_func_ss    RSZ-0034 Found 43 slew violations, RSZ-0038 Inserted 70 buffers in 38 nets
    6_1_global_route_func_ss    ss clock pin slew ps 57.4 (shift_x[0]$_SDFFE_PN0P_/CLK)

=================================  ==============  ==============  ==============
Global route, mode reports         G004 (P015)     G005            G006
=================================  ==============  ==============  ==============
setup WNS, func, SS                +21.8 ps        +10.3 ps        -3.0 ps
hold WNS, func and shift, FF       +12.0 ps        +12.0 ps        +9.4 ps
register clock pin slew, SS        67.7 ps         61.5 ps         57.4 ps
cells, without taps and tiles      14,640          14,948          14,523
cell area                          1,910.4 um2     2,084.0 um2     2,011.7 um2
nets buffered by the wire limit    none            905             432
extra global-route passes          17              16              31
=================================  ==============  ==============  ==============

The limit buffered 432 nets (97 after the tree, 335 at global route, where the routes' detours make more wires
long than the half-perimeter shows), against 905 in G005; cell area is 5.3% over P015's. Setup at global route
misses by 3.0 ps on two endpoints, the path from ``u_tile_11/consistent`` to ``lane_fail_count[379]``, which
the timing ECO on the routed wires is there to repair if detailed routing leaves it (in P015's flow, routing
left -8.2 ps in the mode reports, R003, and the ECO ended at +11.1 ps, E005). Hold and the clock pins improved. The layout went on to detailed
routing inside the one-call ``make signoff`` from a clean checkout (below), whose global route is the same as
G006's report for report.

Detailed route of G006 in the one-call ``make signoff`` (R005)
--------------------------------------------------------------

The top's detailed route in the one-call run below (A001) started from a global route whose reports equal
G006's, on 12 threads at 02:40. Markers after each iteration, against R004 (G005's layout)::

    iteration   0      1      3     5     8     10   12   14   16   17   19   20   22   24    26    27    30    32
    R005        29921  11644  4460  2359  1513  691  240  187  152  335  122  116  110  59    59    29    27    26
    R004        33675  14377  6049  3879  2704  1420 728  254  160  181  136  117  109  76    --    --    --    --

R004 had 91 markers after its 25th iteration and was stopped in its 26th.

Its markers fell faster than R004's at most iterations, and from the 27th on stayed at 26 to 29. At the 20th (the
router's own report, ``6_route_drc.rpt-20``) 100 of the 116 markers touch VDD or VSS, 95 of them M3 shorts, at
x = 66.8, 77.6, 88.4, 99.2 to 100.2, 110.0, 120.8, 142.4 and 153.2 um: the M7 strap pairs (offset 2.0 um, pitch
10.8 um), where the M2-to-M7 via stacks cross the spine. Shorts lie only between x = 66 and 155 um, where the
spine's logic is densest. At the 30th iteration all 27 markers touch VDD or VSS (25 M3 shorts and 2 M3
spacing), 14 of them at the strap pair at x = 88.4 and 89.4 um. The route was stopped at 06:06 to land, in its
33rd iteration, with 26 markers after the 32nd; its database was not saved, since the stage saves it only at
the end of its 64 iterations.

Blockages at the via stacks (G007 to G009)
------------------------------------------

All three tried the next fix that the R004 and R005 markers point to: no cell within 0.2 um of an M7 strap pair in the
spine's rows, by placement blockages of one row and one strap pair each (2,487 in 47 columns; 145 were left out
where a tap cell stands, since a tap inside a blockage fails the placement check, DPL-0004 on the first try).
None went on to detailed routing, and the flow keeps fc64564's placement and tree. The procedure is kept,
outside the flow, in ``flow/aed_top/stack_blockages.tcl``.

- G007 put the blockages in before global placement. Setup at placement fell from +32.7 ps (P013) to +9.6 ps,
  the aclk registers' clock latency at SS went from 868 to 1,069 ps (G006) to 1,045 to 1,256 ps after the tree, setup at SS
  read -151.1 ps and hold -333.9 ps before repair, and hold repair stopped at its buffer limit (RSZ-0060, 2,729
  buffers).
- G008 put them in at the start of the tree stage, on P013's placement, and legalized (cells moved 0.3 um on
  average and 7.2 um at most). After the tree: setup -10.9 ps at SS (G006: -3.6 ps), hold -3.7 ps at FF; at global
  route with 23 extra passes and no overflow: setup -67.2 ps at SS on ``s_axi_rdata[0]``, whose path from the
  register file runs through 12 slew and wire buffers and five hold buffers, 16,834 cells against 15,215 and
  2,159.4 um2 of cell area against 2,011.7.

- G009 put them in the same way as G008 but only over the strap pairs from x = 60 to 160 um, where R005's shorts
  lie (475 blockages; ``block_via_stacks $dbu 60 160`` in the tree stage). After the tree: setup +8.6 ps before
  repair and -5.9 ps after it at SS, hold -10.7 ps in shift mode at FF, about as G006 (-3.6 ps and -4.8 ps). At
  global route, with 34 extra passes and no overflow, setup read -216.2 ps at SS on 265 endpoints, with 16,958
  cells (taps included) and 2,163.0 um2 of cell area.

In G008 and G009 the tree stage's legalization after the leaf split moved a cell by 54.5 and 53.5 um, against
1.0 um in G006; whether a clock buffer landing in a blocked column causes the setup loss was not traced.
The blockages take 18% of the sites of each row they cross. In G008 the AXI4-Lite read path then carried hold
buffers and missed setup at once; why the tree's latency to those registers moved was not traced. A next try
should keep the tree's registers where they were (blockages only in x 60 to 160 um, where the shorts are) or
thin the stacks instead (every other M2 rail joined to M7 in the spine's densest part), and be judged at global
route against G006 before routing.

Two-cut via stacks (G010)
-------------------------

R005's markers sat on the pads of the M2-to-M7 stacks, not on the straps: each stack was seven cuts wide
(``VIA23_1_7_78_78`` and the same on V3 and V4), so its M3 pad was 0.496 x 0.034 um at every rail under each
0.544 um M7 strap, and closed 14 M3 tracks there, every 0.54 um down the spine. The shorts' boxes are those pads'
height (0.034 um) on M3. G010 builds the stacks two cuts wide (``add_pdn_connect -layers {M2 M7} -cut_pitch 0.078
-max_columns 2``; V5 keeps its single cut, as before), which gives a 0.106 um M3 pad that closes 3 tracks. By the
platform's extraction rules (17.2 ohm a cut on V2 and V3, 11.8 on V4 and V5, 8.2 on V6) a two-cut stack has about
39 ohm against about 20 for seven cuts (V5's single cut is 11.8 of both), while the M2 rail has 46 ohm a micrometre and runs up to 5.4 um from a
strap; sign-off's drop analysis judges it on the routed top. Nothing else changed.

- ``make grid-drc`` (the grid alone through the kit's deck) passes on the new grid; the vias it lists are
  ``VIA23_1_2_78_78``, ``VIA34_1_2_78_78``, ``VIA45_1_2_78_78``, ``via5_6_24_32_1_1_78_78`` and
  ``via6_7_544_54_1_2_78_78``.
- Placement reads the grid through its routability passes, so it moved slightly: HPWL 273,657 um against
  274,112 um in G006.
- Global route on 12 threads: no overflow after 16 extra passes (G006: 31); 369,052 um of wire.
- Setup at SS +5.4 ps in func mode (G006: -3.0 ps), hold at FF +0.9 ps in func and shift mode (G006: +9.4 ps),
  shift mode's setup +460.9 ps; 1,820 hold buffers (G006: 1,737); 14,604 cells placed without taps, 2,015.7 um2 of
  cell area (G006: 14,523 and 2,011.7).
- Worst register clock pin 65.5 ps at SS on ``shift_x[0]`` (G006: 57.4 ps on the same register); the limit of
  60 ps is judged at TT, and is read on the final database.
- The whole top build was run twice from the grid on (the second after a comment changed in the grid script):
  the placement database has the same MD5, and the global route's reports are the same.

The layout went on to detailed routing at 07:06 on 12 threads (R006, below).

Detailed route of G010 (R006)
-----------------------------

G010's layout routed in detail on 12 threads from 07:06, with the route ending at its 40th iteration. Markers
after each iteration, against R005 (seven-cut stacks)::

    iteration   0      1      2      3     4     5     6     7     8     9     10
    R006        24269  8362   5726   1763  1005  737   585   427   389   277   57
    R005        29921  11644  8765   4460  2944  2359  1994  1818  1513  1182  691

The first ten iterations took 55 minutes. Of the 57 markers after the 10th (the router's own report,
``6_route_drc.rpt-10``), 8 touch VDD or VSS (R005: 100 of 116 at its 20th); they are M2 and M3 end-of-line,
spacing and short markers between signal nets, 35 of them at x = 109.4 to 111.2 um and y = 77.5 to 79.1 um, the
strap pair at x = 109.7 to 111.3 um next to ``u_tile_2``'s pin edge, and the rest at the pairs near x = 77.5,
89.3, 100.2 and 120.9 um. So the stacks still crowd M2 to M6 at the rails under each strap pair, and the
spine's first rows beside the tiles' pins are where that binds.

The router then changed its way of working: its 11th iteration was a "guides tiles" iteration, which ran
58 minutes, most of them on one to four threads, and left 49 markers; its 12th, again of that kind, started at
about 09:00 and was stopped at 09:18, so R006 saved no database. Since the route runs through the iteration
that ``-droute_end_iter`` names (iterations count from 0), the flow's top route now ends after its 10th, and
the route repair (``flow/common/route_repair.tcl``) takes the markers left.

One-call ``make signoff`` from a clean checkout of e1de934 (A002)
------------------------------------------------------------------

``make signoff THREADS=6`` on a clean clone of commit e1de934 beside the project (so that the locked limits lay
beside it), ``build/`` empty, from 07:42 while R006 ran on 12 threads:

- the tile to GDS with its views in 1,465 s; its database, netlist, LEF and Liberty equal A001's by MD5 (the GDS
  carries dates);
- the tile's whole run (``--record``): ``SIGNOFF PASS aed_tile: 27 passed``, the lock check included; its release
  bars: ``SIGNOFF PASS aed_tile: 28 passed``, record 18 of 18;
- the top's build reached detailed routing; its global-route database equals G010's by MD5.

It was stopped at 08:56 in the top's 4th routing iteration: its route was R006's (same database, same thread
count, and 24,269, 8,362, 5,726 and 1,763 markers after iterations 0 to 3, as in R006), so it would have met the
same slow 11th iteration. A one-call
run with the route ending after its 10th iteration and the repair after it has not been run.

Route to the 10th iteration and repair of its markers (R007 to R011)
--------------------------------------------------------------------

R007 ran the route of G010's layout again with the route ending after its 10th iteration (12 threads, from
08:56): the same markers after each iteration as R006, 57 after the 10th, and its database was written at
09:55. Four ways to repair those 57 markers then ran on it, each in a session of its own on 12 threads
(``flow/common/route_repair.tcl``):

- R008, the wires of the markers' 23 nets and of every net with a wire within 1.2 um (across) and 0.6 um (along
  the rows) of a marker freed, 572 nets: the router's own first check read 8,976 markers and its next iteration
  2,864. Stopped at 10:11 in its 3rd iteration; no database.
- R009, the same with the 35 cells that have a pin on a marker's net in those windows moved out of them by the
  legalizer (others held), 575 nets freed: after the legalization it ran on one thread for over 25 minutes
  without reaching the router's first iteration, and was stopped at 10:35; the step that held it was not traced.
- R010, nothing freed or moved, the router running again through its 10th iteration: its first check read 385
  markers (against the 57 that the route reported on the same database), its iterations 0 to 2 route only what
  is unrouted and left 385, its 3rd left 31, its 4th, of the "guides tiles" kind, ran 29.5 minutes and left
  31, and its 5th was of a "stubborn tiles" kind. Stopped at 11:02; no database.
- R011, the same as R010 but ending after the 3rd iteration and writing the result all the same
  (``KEEP_AS``), so that a further round can start from it: the router ended as R010's 3rd iteration did, and
  the session then stopped on a Tcl error (``invalid command name "lappenets"``) before writing, because the
  script had been edited while the session was reading it; OpenROAD reads its script as it runs. So no
  database. Since then each repair run starts from a clone of a commit.

The flow now repairs in rounds (``flow/common/route_repair.sh``): each round is R011's session on the
database that the round before kept, and rounds go on, up to four, while each leaves fewer markers than the one
before. R012 ran those rounds on R007's database from a clone of commit e123e87, on 12 threads, from 11:02:

- round 1: the router's first check read 385 markers, iterations 0 to 2 (5.5, 5.5 and 1.8 minutes) left 385,
  the 3rd (1.7 minutes) left 31; 902 s of routing;
- round 2, from round 1's database: first check 226, and 31 after the 3rd iteration, the same 31 markers line
  for line; 984 s of routing. The script stopped, since the markers did not fall, and the flow's recipe would
  have moved the database aside.

The 31 markers lie at two strap pairs beside the lower tiles' pin edge: 9 at x = 89.1 to 89.5 um and 21 at
x = 109.9 to 111.3 um, y = 78.2 to 79.8 um (the spine's rows start at y = 76.68 um), and one at x = 77.5 um.
They are M2 and M3 shorts and end-of-line markers between signal nets, and M4 shorts and M6 spacing against the
VDD stacks' pads, on ``u_syndrome_input.syndrome_bits`` nets, ``column_syndrome[114]`` and
``lane_correction[27]`` (pins of ``u_tile_2``) among others. Cell pins in the spine's lowest 4 um are not
denser there than elsewhere (36 to 47 signal pins per 1.08 um column at x = 109 to 111 um, against 16 to 74
along x = 65 to 130 um, on round 1's database), so what binds is the wiring that enters the tiles' pins through
the rows where every rail under a strap pair carries a stack. Next: keep the stacks' pads away from the tiles'
pin columns in the spine's edge rows (stacks on every other rail there, or the strap pairs moved off the pin
groups), judged by the route's markers after its 10th iteration (about an hour).

Single-cut via stacks (G011, outside the flow)
----------------------------------------------

R012's markers still touch the stacks' pads (M4 shorts and M6 spacing against VDD) or lie beside them, so G011
builds the M2-to-M7 stacks one cut wide (``-max_columns 1``), in a clone of commit 07963d6 with only that line
changed and a build of its own. Each layer's connection then has a single cut, as V5 already had; the pads
shrink to about a cut's width. ``make grid-drc`` passes on that grid.

- Global route: no overflow after 14 extra passes; setup +1.5 ps at SS in func mode, hold +11.2 ps at FF in func
  mode and +3.0 ps at SS in shift mode; 1,619 hold buffers (G010: 1,820); 15,079 cells with taps and 1,997.0 um2
  of cell area (G010: 15,308 and 2,015.7); worst register clock pin 68.9 ps at SS on ``shift_y[9]`` (G010:
  65.5 ps on ``shift_x[0]``).
- Its detailed route (R013: the flow's, ending after the 10th iteration, then the repair rounds) on 12
  threads from 11:47: markers after each iteration::

      iteration   0      1      2      3     4     5     6     7     8     9     10
      R013        24730  8056   5743   1954  1070  687   574   507   317   170   45
      R007        24269  8362   5726   1763  1005  737   585   427   389   277   57

  Of the 45, 40 lie at x = 109 to 111 um, the same place as before, and 14 touch a supply net; the cluster near
  x = 89 um is gone. The repair's first round read 343 at its first check and left 51 after its 3rd iteration,
  more than 45, so the rounds stopped and the recipe moved the database aside (12:56). So thinner pads did not
  clear the place that binds.

What lies there: ``u_tile_2`` (x = 84.672 to 161.082 um, R0) has 254 pins on its top edge, and those at x =
107.5 to 113.7 um are ``column_syndrome[107]`` to ``[123]``, one every 0.34 to 0.38 um: syndrome bits that the
syndrome input sends to the two tiles of a column (``column_syndrome`` in the top's RTL). The strap pair at x = 109.7 to 111.3 um stands over
the middle of that run, so the wires that enter those pins meet the stacks' pads at every rail of the spine's
first rows. The tiles repeat every 84.672 um and the strap pairs every 10.8 um, so each tile's run of syndrome
pins meets the straps at another offset; it binds where a pair falls on the run's middle. Next: stagger the
syndrome pins along the tile's edge, or leave the stacks out of the spine's edge rows over such runs, judged by
the route's markers after its 10th iteration.

Pin exits and the spine's height (G012 to G018)
-----------------------------------------------

Each tile's 254 signal pins lie on M5 along the edge that faces the spine, and a pin leaves the tile on M5
straight into the spine's edge rows. Where an M7 strap's column of M2-to-M7 stacks stands over a pin, the
stacks' M5 pads (0.124 um wide, one at every rail of the strap's net) close that exit, and the wire must turn
within the 0.27 um between the tile and the first rail. At both places where R007, R012 and R013 kept their
markers a pin stands under such a column: ``u_tile_2``'s ``scan_in[4]`` 0.084 um from the VDD column at
x = 89.424 um, and its ``syn_bits[42]`` 0.028 um from the VSS column at x = 110.0 um. Such pins also stand under
columns elsewhere without markers, so the pin exits were one cause among others; the other is the wiring along
the spine (below).

Taking the stacks out of the pin exits (G012 to G015):

- G012 (``exp/pin-exits``, in the grid stage, every stack within 0.15 um of a pin's column and within 3.0 um of
  the pins' edge): the first version left the stacks' M5 patches behind, and placement's ``check_power_grid``
  stopped the run on them (``PSM-0038`` unconnected shapes, ``PSM-0069``). With the patches taken too, the
  count showed 732 stacks out, and the rails of the edge rows kept 11 to 16 of their 46 stacks, up to 86.4 um
  apart: about 15 mV of drop along such a rail at the spine's densest current, against 17.5 mV for the top's
  whole share. Stopped before global placement ended.
- G013 (the same with 0.10 um, the pad's half width plus M5's spacing and half its wire, and each rail keeping a
  stack at least every 21.6 um): 364 stacks out, 212 kept for the feed, ``check_power_grid`` passes. The
  changed grid changed the placement through its routability estimate, and the tree builder then cloned the
  register file's clock gate (``clone_1_u_register_file.u_register_gate.u_icg``) while the flow held that
  gate's clock pin off, so the clone had no clock, no supply pins and 29 registers on its output with no tree
  (117.5 ps of clock slew). Joined to its original's clock, the tree came out 260 ps later on ``aclk`` and hold
  repair stopped at its buffer limit (``RSZ-0060``). The tree stage now stops on a clock gate without a clock.
- G014 (G013's grid and a placement density of 0.5 in place of 0.6): setup -83.1 ps at SS at global route and
  370 ps of skew on ``clk``; rejected there, and its route was stopped in its 2nd iteration.
- G015 (G013's rule applied after the tree, so that placement and the tree are G010's; the reports of both
  stages equal G010's): global route passed after 17 extra passes, but its incremental route after the repair
  ended in overflow (``GRT-0116``), so the stage failed.

The spine's wiring: routed (R007), the spine carried up to 348 wires across one cut, at x = 97 um, where
column 1's syndrome bits and corrections pass, against the 350 that it was sized for; the M4 share there was
140 to 159 of its 163 tracks and M2's 71 to 122 of 87. Global route needed 16 to 17 extra passes to clear
overflow at that size. So the spine is now sized for 400 crossing wires (``flow/aed_top/floorplan.tcl``):
17.82 um in place of 15.66 um, a die of 499.77 x 170.64 um (+1.3% of area). The bump array follows
(``scripts/bump_sources.tcl``: rows 42.66 um apart).

- G016 (the taller spine and G013's grid rule, in the grid stage): the tree builder cloned the same clock gate
  again, and the tree stage stopped on it (``clock gate clone_1_u_register_file.u_register_gate.u_icg has no
  clock after the tree was built``).
- G017 (the taller spine alone, commit 196f2ab, the flow as it stands): global route needed 7 extra passes
  (G010: 16), with 537,565 units of demand against 579,229; setup -30.6 ps at SS in func mode on 6 endpoints,
  all ``s_axi_araddr`` to ``s_axi_rdata``; hold +3.6 ps at FF; 2,089 hold buffers; 15,287 cells with 788
  taps, 1,983.1 um2; worst register clock pin 52.7 ps at SS (G010: 65.5 ps).
- G018 (the taller spine, the pin exits cleared after the tree as in G015, commit 3723908; placement and tree as
  G017's): 5 extra passes, setup -23.4 ps at SS, hold +2.5 ps at FF.

Markers after each iteration of their detailed routes, on 7 threads (G017's, R015) and 8 threads (G018's,
R016), against R007 (G010's, 12 threads)::

    iteration   0      1      2      3     4     5     6     7     8     9     10
    R015        14021  3485   2177   235   115   56    54    36    36    0     --
    R016        12978  2993   2079   371   266   202   195   137   127   127   67
    R007        24269  8362   5726   1763  1005  737   585   427   389   277   57

R015 reached no marker after its 9th iteration, so the router ended there (49 min 42 s), and the route
stage wrote ``6_route.odb`` with no router or antenna violation: the first routed top from the current flow.
R016 kept 67 after its 10th, and its repair's first round stopped on ``DRT-1231`` (a pin without an access
point), so the pin exits did not help on the taller spine; the procedure is kept outside the flow
(``flow/aed_top/pin_exits.tcl``). The spine's height is what cleared the route.

Timing ECO on R015's route (E006 to E008)
-----------------------------------------

R015's route read -56.4 ps of setup at SS in func mode, on 26 endpoints, all ``s_axi_araddr`` to
``s_axi_rdata``: the read address fans out along a chain of ten buffers to the counters' read multiplexer as
far east as x = 337 um and comes back, and the ``s_axi_rdata`` registers are clocked 96 ps ahead of the aclk
registers' mean, from which the port's budget counts (G010's layout: 42 ps, and +46.6 ps of slack at global
route). The ECO's sizing alone took it to -22.2 ps in a trial session; buffering stopped at once with
``RSZ-0074`` (``Failed to build tree from global routes for pin 'place3345/Y' and net 'net3344'``), on the
routed database as it stood and again after a fresh global route in the same session. Held as it is
(``set_dont_touch``), that net let sizing and buffering reach +15.0 ps in the trial.

- E006 (commit 87b2f92): ``eco.sh`` runs a session that stops on ``RSZ-0074`` again, from the same database, with
  the named net held; the session writes nothing when it stops, so the retry starts clean. The first func
  session at SS then changed 30 cells and routed 46 nets again (with 18 of the 146 nets that cross the changed
  cells), and read -33.8 ps once extracted, where it had repaired to the flow's 10 ps margin before routing:
  new buffers on the long read paths route longer than their estimate. The final database read -30.7 ps.
- E007 (commit e09f6aa): the top's ECO sessions repair to a 40 ps setup margin, with a second func session at
  SS. After the first: +1.4 ps (43 cells, 67 nets); after the second: +13.3 ps at SS, hold +9.2 ps at FF in
  func mode and +7.6 ps in shift mode, no router violation. One pin broke the slew limit at SS: the register
  file's clock gate ``u_register_file.u_register_gate.u_icg/CLK``, 329.1 ps against 320 ps, at the end of a
  165 um clock net from the aclk gate (``u_clock_reset.u_aclk_gate.u_icg``, ICGx2) that the tree leaves
  unbuffered, since the tree joins an inner gate to its parent's output after it is built. It read 310.6 ps
  after E006. Sized up to ICGx4 in a trial, the gate gives 256.4 ps there. Register clock pins read 40.4 ps at
  TT at worst (``s_axi_rdata[24]``), against 60 ps.
- E008 (commit 043050a): slew sizing is on for the top again, in a third func session at SS that reads the
  second's routes.

E008's figures: after the three func sessions at SS, +34.9 ps of setup at SS in func mode in the ECO's own
extraction; the third session held ``net3344`` and ``net714`` after ``RSZ-0074`` and found no stronger cell
for the aclk gate, since every clock gate is on the dont-use list, so the pin kept 322.4 ps. The final database
reads hold +9.2 ps at FF in func mode and +7.6 ps in the ECO's shift session; flow mode's -5.7 ps lies on
``scan_in[10]``, which func mode does not time (its exception) and shift mode times at 10 ns.

- E009 (commit fc52772, in a clone): slew sizing may size a cell within its own family even if the dont-use
  list names it. The third func session sized the aclk gate from ICGx2 to ICGx4, which frees that gate's nets
  (``aclk`` and the trunk ``clock_branch_1_4_net``, whose rule doubles the spacing); with every other net held,
  the router left 15 markers (M2, M4 and M6 spacing and shorts along those two nets) after 20 minutes, and the
  ECO stopped (``the router left 15 violations``). The change is reverted (commit 054b435); the ECO does not
  route clock nets well with their neighbours held.

Sign-off and the project's checks on E008's layout
--------------------------------------------------

All on the build of E008 (route at commit 196f2ab, ECO at 043050a), in a clone beside the project, so that the
lock check ran:

- P021, the tile's whole run on the same build (its GDS streamed again from the same database, since the ECO
  scripts changed): ``SIGNOFF PASS aed_tile: 28 passed``, the lock check included; setup +25.8 ps, hold
  +10.0 ps, outline ratio 1.017.
- P022, the top's whole run (``--record``; the pending rows as in this commit, but the slew row then named the
  ICG fix as being judged)::

      OPEN  electrical   11 of 13 items passed, 1330 s
              fail slew/func/SS: 1 pins over; worst u_register_file.u_register_gate.u_icg/CLK 0.3224 ns (at most 0.32)
              fail slew/shift/SS: 1 pins over; worst u_register_file.u_register_gate.u_icg/CLK 0.3224 ns (at most 0.32)
      SIGNOFF OPEN aed_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

  Figures: setup +34.3 ps at SS in func mode (+137.3 ps TT, +189.3 ps FF), hold +9.2 ps at FF in func mode
  and +0.06 ps at FF in shift mode, register clock slew 40.3 ps, clock skew 200.2 ps, IR drop 1.73%
  (12.1 mV), power 86.3 mW, 15,321 placed cells, 309,304 um of wire. DRC, LVS, equivalence, gate-level
  simulation, mutants, clocks, crossings, levels and goals pass. The clock-slew row of ``signoff/pending`` is
  removed, since the check passes. The top's release bars were not run: the slew item keeps them open.
- H002: ``make handoff`` whole on that build: GDS, LEF, Liberty at three corners, netlists, SPEF per corner
  and SDC per mode of both levels, the model and vectors, ``SHA256SUMS``; ``check_handoff_lef: PASS, 4
  checks`` on the top's LEF (outline 499.77 x 170.64 um).
- C005, the project's own checks (``FLOW_THREADS=8 THREADS=4``): model tests, vector checks, plan points, flat
  timing (F003), reset four-state simulation, scan shift of the final top (12 chains, 3,728 and 3,729
  stages) and the targets check (SLVT 0%, hold buffers 2,092 and 7.69% of the cell area, channels 8.262 um),
  each PASS. F003::

      run        setup WNS setup TNS  failing  hold WNS  hold TNS  failing unannotated  seconds
      func_ss         34.2       0.0        0      27.8       0.0        0           0      217
      shift_ss       465.9       0.0        0      29.1       0.0        0           0      155
      func_ff        189.2       0.0        0       8.6       0.0        0           0      226
      shift_ff       468.3       0.0        0       8.6       0.0        0           0      159
      FLAT TIMING PASS

The routed picture (``doc/images/aed_top_routed.png``) is E008's final database. Open: the one pin's slew. Its
fix belongs in the tree stage (a buffer ahead of an inner clock gate that stands far from its parent, or the
inner gate placed near its parent), and it changes the tree, so route, ECO and sign-off follow; not done in
this session.

The register file's clock gate on a feed chain (G019, G020)
-----------------------------------------------------------

Cause of P022's one slew miss: the tree stage keeps an inner clock gate (one clocked by another gate) out of
its parent's tree and joins it to the parent's output after the builder has run, so that its branch can be
balanced against its siblings. The register file's gate ``u_register_file.u_register_gate.u_icg`` stands at
x = 225.5 um and the aclk gate ``u_clock_reset.u_aclk_gate.u_icg`` (ICGx2) at x = 60.0 um, so the aclk net
ran 166.6 um unbuffered to the inner gate's clock pin. On E008's layout that net read 224.6 ps of slew at the
aclk gate's output and 279.3 ps at the inner gate's clock pin at global route, and 0.322 ns routed.

- G019 (commit 814a412, branch ``exp/gate-feed``): the tree stage feeds an inner gate that stands farther than
  ``gate_feed_length`` (60 um) from its parent through a chain of clock buffers from the parent's output, one
  for each span of that length: three BUFx12f at x = 60.2, 115.5 and 170.7 um. The tree stage's log::

      inner gate u_register_file.u_register_gate.u_icg: 166.6 um from its parent, 3 feed buffers

  At global route the inner gate's clock pin read 38.6 ps of slew at SS (279.3 ps in G017), the aclk gate's
  output 24.2 ps. But setup at SS fell to -63.2 ps (TNS -704.0 ps, 24 endpoints, all ``s_axi_araddr`` to
  ``s_axi_rdata``), against -30.6 ps in G017: the tree stage had balanced the aclk gate's two branches on
  estimated wires (means 607.5 ps for the 43 registers of the direct branch, 615.7 ps for the 88 behind the
  feed chain), and on global routes the chain took 112.6 ps from its first input to its last output against
  88.9 ps estimated. The ``s_axi_rdata`` registers, on the direct branch, then came 29 ps before the register
  file's (means 644.0 and 673.3 ps), and the read paths' budget counts from the aclk registers' mean. The chain's
  wires run on M4 on the global routes (45 to 55 um each), where the estimate takes M5 for every clock wire.
  Its detailed route was stopped in its first iteration, for G020.
- G020 (commit c188d83, branch ``exp/gate-feed-gr``): after the tree, the stage routes the design globally once
  (``global_route -allow_congestion``, 32 s), reads the means of the branches below each gate on those routes,
  gives each branch that comes before the gate's latest by half a delay buffer or more as many delay buffers
  as its lead holds (rounded), and clears the routes (``clearGuides`` on every net), so that the stages after
  the tree start as before::

      gated branch clkbuf_0_aclk/A on global routes: 43 registers, mean 650.3 ps, 32.3 ps before the latest, 2 delay buffers
      gated branch clock_gate_feed_0/A on global routes: 88 registers, mean 682.6 ps, 0.0 ps before the latest, 0 delay buffers

  Global route then reads +0.2 ps of setup at SS in func mode (0 failing), +3.8 ps of hold at FF, +463.5 ps
  of setup in shift mode, with overflow cleared after 9 extra passes (G017: 7), 15,429 cells with taps
  (G017: 15,287) and 339,556 um of wire. The inner gate's clock pin reads 38.6 ps of slew, the means of the
  two branches 696.1 ps (``s_axi_rdata``) and 673.8 ps (the register file and the other aclk registers). The
  tree stage's own report after repair reads -115.9 ps at SS on estimated wires: the estimate no longer
  sees the chain's delay as the routes do.
- Hold buffers at global route: 2,162, 7.89% of the cell area (G017: 2,089 and 7.68%), against the
  specification's 8%.

Detailed route of G020 and the route repair on it (R017)
---------------------------------------------------------

R017 is G020's detailed route (commit c188d83, 7 threads). Markers after each iteration::

    iteration   0      1      2      3     4     5     6     7     8     9     10
    R017        13940  3467   2445   472   191   143   93    60    58    53    2

The route ends after its 10th iteration, and the 2 markers it left stand at the same place: an M3 short
between VDD and ``net6026`` and an M5 spacing marker between VDD and ``net4261``, both at x = 2.75 to 3.30 um,
y = 81.8 to 82.4 um, in the column of M2-to-M7 via stacks under the first M7 strap pair of the spine's west end.
The nets there are those of shift-mode hold buffers (``hold4716``, ``hold6028``, ``hold4765``, ``hold4263``)
that hold repair placed at the west end, beside the input ports, and their wires cross the stack column on
M3 to M5.

The route repair's first round (the script of commit bc836d1) stopped twice on ``DRT-1231``, a pin without an
access point, on nets that no marker touches: ``column_syndrome[90]$_DFF_P_/SE`` (``net619``), then
``column_syndrome[22]$_DFF_P_/SE`` (``net637``), both scan flops' SE pins, as in R016. With both nets freed the
round ran through, and left 11 markers: the 2 above and 9 M2 and M3 spacing markers on nets of the tree's
delay and branch buffers (``clock_gate_delay``, ``clock_branch`` and ``clock_delay``) at x = 60, 239 and 291 um.
That is more than it started with, so the script stopped and the route was not used. A session that freed the
markers' nets and the wires in a window round them was cut off when its machine stopped, with no result.

Cause read from the layout: cells at the spine's end beside the grid's stack column. Every port enters the
spine at one of its two ends, and the input buffers, the ports' hold buffers and the scan-enable buffers crowd
there; a wire from a port to a cell past the column crosses the stacks' landing pads on M3 to M6. The fix in
the flow (commit dd91f3f) puts placement blockages over the strap pairs within one strap pitch (10.8 um) of
each end of the spine, before global placement, with ``block_via_stacks`` as in G007, which blocked every
stack of the spine and broke timing; the rest of the spine's stacks keep their cells. It is judged on the
routes of the one-call run B001.
