Mantaro-AED runs
================

One row per run of the flow that decided something. Timing is setup at SS with 5% OCV derates and 30 ps of
setup uncertainty, in func mode unless the row says otherwise, with ideal clocks before the clock tree. Hold,
global-route overflow and DRC are not measured before routing, and the table says so with a dash. Areas are
standard-cell area without taps.

=====  ===========  ========  =========  ========  ======  ======  =====  ========  =====  ==========  =================
Run    Commit       Level     Stage      N         WNS ps  TNS ps  Hold   Overflow  DRC    Area um2    Cells
=====  ===========  ========  =========  ========  ======  ======  =====  ========  =====  ==========  =================
P001   before       aed_tile  placement  8         +92.8   0       --     --        --     2,884.4     19,182 + 794 taps
       d10cc48
P002   before       aed_top   placement  8         -444.7  -31700  --     --        --     1,665.3     12,333 + 663 taps
       d10cc48                           (flow
                                         mode)
S003   before       aed_tile  synthesis  6, 8, 9   --      --      --     --        --     2,497 /     18,161 / 19,771 /
       d10cc48                                                                             2,685 /     20,377
                                                                                           2,767
P004   f95d9ff      aed_tile  placement  9         +98.4   0       --     --        --     3,022.4     19,944 + 806 taps
P005   f95d9ff      aed_top   placement  9         +101.0  0       --     --        --     1,673.2     12,342 + 663 taps
P006   df15efe      aed_tile  routed,    9         +31.5   0       +1.3   0         0      3,214.9     21,535 + 806 taps
       and flow               signoff
       scripts
P007   55b739b      aed_top   clock      9         +221.8  0       --     see       --     1,818.1     13,574 + 663 taps
                              tree                                        note
P008   c5ee400      aed_top   placement  9         +84.8   0       --     --        --     --          chains threaded
G002   c5ee400      aed_top   global     9         -129.8  -366.6  -5.9   0 after   --     --          14,080 placed
                              route                                       34 extra
                                                                          passes
G003   c5ee400 at   aed_top   global     9         +35.1   0       --     stopped   --     --          stopped in the
       density                route                after                                               extra passes
       0.45                                        tree
R001   c5ee400      aed_top   detailed   9         -15.7   -15.7   +9.5   0         0      1,887.5     0 markers at
                              route                                                                    iteration 43
R002   c04c3ae      aed_top   detailed   9         --      --      --     --        --     --          stopped once
                              route                                                                    R001 ended
P009   c980289      aed_tile  signoff    9         +31.5   0       +1.3   0         0      3,214.9     SIGNOFF PASS
P010   6b0eaf1      aed_top   signoff    9         -15.7   -15.7   -26.3  0         13318  1,887.5     SIGNOFF FAIL
                                                                                                       14,199 + 663 taps
P011   8345b03      aed_top   signoff    9         -15.7   -15.7   -26.3  0         13318  1,887.5     SIGNOFF OPEN
S004   f533d24      aed_tile  synthesis  9, 12     --      --      --     --        --     2,780 /     20,446 / 23,025
       (scratch                                                                            3,073
       copies)
P012   f533d24,     aed_tile  signoff    12        +25.8   0       +10.0  0         0      3,559.6     SIGNOFF PASS
       5fcd41a                                                                                         24,345 placed
P013   915422f      aed_top   placement  12        +32.7   0       --     --        --     1,681.7     12,378 + 692 taps
G004   915422f      aed_top   global     12        +21.8   0       +12.0  0 after   --     1,910.4     14,640 placed
                              route                                       17 extra
                                                                          passes
R003   915422f      aed_top   detailed   12        -8.2    -11.3   -11.3  0         0      --          0 markers at
                              route                                                                    iteration 32
E005   19af6dd      aed_top   timing     12        +11.1   0       +9.9   0         0      1,910.7     5 cells, 13 nets
                              ECO                                                                      routed again
P014   19af6dd      aed_top   signoff    12        +11.1   0       +9.9   0         0      1,910.7     SIGNOFF FAIL
                                                                                                       (pending rows,
                                                                                                       crossing entry)
P015   19af6dd      aed_top   signoff    12        +11.1   0       +9.9   0         0      1,910.7     SIGNOFF OPEN
                                                                                                       14,641 placed
G005   be8dc77      aed_top   global     12        +10.3   0       +12.0  0 after   --     2,084.0     14,948 placed
                              route                                       16 extra
                                                                          passes
P017   e5f54ac,     aed_tile  signoff    12        +25.8   0       +10.0  0         0      3,559.6     SIGNOFF PASS
       layout of              --release                                                                (a try on the
       P012                                                                                            P012 build)
G006   fc64564      aed_top   global     12        -3.0    -5.8    +9.4   0 after   --     2,011.7     14,523 placed
                              route                                       31 extra
                                                                          passes
R005   fc64564      aed_top   detailed   12        --      --      --     0         26     --          26 markers at iteration 32
                              route
                              (A001)
P018   fc64564      aed_tile  signoff    12        +25.8   0       +10.0  0         0      3,559.6     SIGNOFF PASS
                              (A001)                                                                   clean build
P019   fc64564      aed_tile  signoff    12        +25.8   0       +10.0  0         0      3,559.6     SIGNOFF PASS
                              --release                                                                clean build
                              (A001)
G007   (outside     aed_top   global     12        -151.1  -225.4  -334   --        --     --          stopped at the
       the flow)              place and                                                                tree: hold
                              tree                                                                     buffer limit
G008   (outside     aed_top   global     12        -67.2   -516.2  +9.4   0 after   --     2,159.4     16,834 cells
       the flow)              route                                       23 extra                     with taps
                                                                          passes
G009   (outside     aed_top   global     12        -216.2  -13413  +8.5   0 after   --     2,163.0     16,958 cells
       the flow)              route                                       34 extra                     with taps
                                                                          passes
P020   cc28d0e,     aed_top   signoff    12        +11.1   0       +9.9   0         0      1,910.7     SIGNOFF FAIL:
       layout of              --release                                                                clocks and
       P015                                                                                            electrical only
G010   two-cut      aed_top   global     12        +5.4    0       +0.9   0 after   --     2,015.7     14,604 placed
       stacks on              route                                       16 extra
       fc64564                                                            passes
R006   d8a2984      aed_top   detailed   12        --      --      --     0         49     --          57 markers at the
                              route                                                                    10th iteration, 49
                                                                                                       at the 11th; stopped
A002   e1de934      both      make       12        --      --      --     --        --     --          tile: SIGNOFF PASS,
       (clean                 signoff                                                                  release PASS; top
       clone)                                                                                          stopped in routing
R007   fcbad1a      aed_top   detailed   12        --      --      --     0         57     --          route ended after
                              route                                                                    the 10th iteration
R012   e123e87      aed_top   route      12        --      --      --     0         31     --          round 1: 57 to 31;
                              repair                                                                   round 2: the same 31
G011   single-cut   aed_top   global     12        +1.5    0       +11.2  0 after   --     1,997.0     15,079 cells
       stacks on              route                                       14 extra                     with taps
       07963d6                                                            passes
R013   as G011      aed_top   detailed   12        --      --      --     0         45     --          repair round 1:
                              route and                                                                45 to 51, stopped
                              repair
G012   pin exits    aed_top   grid       12        --      --      --     --        --     --          stopped: rails
       in the                                                                                          kept 11 of 46
       grid,                                                                                           stacks
       0.15 um
G013   96cf439      aed_top   clock      12        --      --      --     --        --     --          gate cloned by the
                              tree                                                                     tree builder; hold
                                                                                                       -389 ps, repair ran
                                                                                                       out (RSZ-0060)
G014   G013 and     aed_top   global     12        -83.1   -1541   --     0         --     2,031.1     rejected; its
       density                route                                                                    route stopped
       0.5
G015   a312bc4      aed_top   global     12        --      --      --     after     --     --          GRT-0116 in the
                              route                                       repair                       incremental route
G016   c38f988      aed_top   clock      12        --      --      --     --        --     --          gate cloned by the
                              tree                                                                     tree builder;
                                                                                                       stage stopped
G017   196f2ab      aed_top   global     12        -30.6   -87.1   +3.6   0 after   --     1,983.1     15,287 cells
                              route                                       7 extra                      with 788 taps
                                                                          passes
R015   196f2ab      aed_top   detailed   12        --      --      --     0         0      --          0 markers after
                              route                                                                    the 9th iteration,
                                                                                                       7 threads
G018   3723908      aed_top   global     12        -23.4   --      +2.5   0 after   --     1,962.2     pin exits cleared
                              route                                       5 extra                      after the tree
                                                                          passes
R016   3723908      aed_top   detailed   12        --      --      --     0         67     --          repair round 1
                              route and                                                                stopped on
                              repair                                                                   DRT-1231
E006   87b2f92      aed_top   timing     12        -30.7   -122.0  --     0         0      1,985.5     first func session
                              ECO                                                                      -56.4 to -33.8
E007   e09f6aa      aed_top   timing     12        +13.3   0       +9.2   0         0      --          margin 40 ps, two
                              ECO                                                                      func sessions; one
                                                                                                       pin 329.1 ps slew
E008   043050a      aed_top   timing     12        +34.9   0       +9.2   0         0      1,989.2     three func sessions;
                              ECO                                                                      one pin 322.4 ps
E009   fc52772      aed_top   timing     12        --      --      --     0         15     --          aclk gate sized up;
                              ECO                                                                      router left 15
P021   043050a      aed_tile  signoff    12        +25.8   0       +10.0  0         0      3,559.6     SIGNOFF PASS
P022   043050a      aed_top   signoff    12        +34.3   0       +0.1   0         0      1,989.2     SIGNOFF OPEN
                                                                                                       (one pin slew)
                                                                                                       15,321 placed
G019   814a412      aed_top   global     12        -63.2   -704.0  +4.5   0 after   --     1,964.3     feed chain; inner
                              route                                       6 extra                      gate slew 38.6 ps;
                                                                          passes                       aclk branches 29 ps
                                                                                                       apart
G020   c188d83      aed_top   global     12        +0.2    0       +3.8   0 after   --     1,998.0     branches balanced
                              route                                       9 extra                      on a global route;
                                                                          passes                       15,429 cells
R017   c188d83      aed_top   detailed   12        --      --      --     0         2      --          2 markers at the
                              route and                                                                west end's stack
                              repair                                                                   column; repair
                                                                                                       round 1 left 11
A004   bc836d1      both      make       12        --      --      --     --        --     --          tile: SIGNOFF PASS,
       (clean                 signoff                                                                  release PASS; top
       clone)                                                                                          stopped in the
                                                                                                       tree's repair
                                                                                                       (RSZ-0060)
A005   dd91f3f      both      make       12        --      --      --     --        --     --          top's tree stage
       (clean                 signoff                                                                  stopped on a clone
       clone)                                                                                          of a clock gate
G021   6cedda8      aed_top   global     12        -74.9   -121.8  +12.0  0 after   --     2,045.7     A004's placement;
                              route                                       7 extra                      delay step timed;
                                                                          passes                       16,047 cells
A006   b6e89a7      both      make       12        -75.3   -627.7  -7.6   0 after   0      1,954.2     GR figures; route:
       (clean                 signoff                                     4 extra                      0 markers after
       clone)                                                             passes                       the 7th iteration;
                                                                                                       ECO stopped on
                                                                                                       RSZ-0074
E010   597c268      aed_top   timing     12        +21.7   0       +30.2  0         0      1,959.8     A006's route; 1 um
                              ECO                                                                      freed, M1 to M3;
                                                                                                       5 sessions clean
P023   add3eba      aed_top   signoff    12        +22.6   0       +5.8   0         0      1,959.8     SIGNOFF FAIL:
       (A006's                                                                                         clocks (77.4 ps at
       build,                                                                                          TT, 28 pins) and
       E010's ECO)                                                                                     a stale pending
                                                                                                       row; slew passes
E011   a77890f      aed_top   timing     12        +16.0   0       +31.3  0         0      1,960.7     A006's route; clone
                              ECO                                                                      gate ICGx2 to ICGx4;
                                                                                                       28 clock pins over
                                                                                                       72 ps to 0; 5 hold
                                                                                                       buffers on scan_in;
                                                                                                       5 sessions clean
P024   a77890f      aed_top   signoff    12        +15.9   0       +5.8   0         0      1,960.7     SIGNOFF PASS,
       (A006's                                                                                         29 passed
       build,
       E011's ECO)
P025   a77890f      aed_top   release    12        +15.9   0       +5.8   0         0      1,960.7     SIGNOFF PASS,
       (P024's                bars                                                                     30 passed, record
       layout)                                                                                         21 of 21
A007   a77890f      both      make       12        +40.7   0       +6.2   0         0      1,959.8     final figures;
       (clean                 signoff                                                                  route 0 markers
       clone)                                                                                          after the 8th
                                                                                                       iteration; top
                                                                                                       sign-off runs in
                                                                                                       ERROR: out of
                                                                                                       memory
P026   a77890f      aed_top   signoff    12        +40.7   0       +6.2   0         0      1,959.8     SIGNOFF PASS,
       (A007's                                                                                         29 passed
       build)
P027   a77890f      aed_top   release    12        +40.7   0       +6.2   0         0      1,959.8     SIGNOFF PASS,
       (A007's                bars                                                                     30 passed, record
       build)                                                                                          21 of 21
A008   4413300      both      make       12        --      --      --     0         0      --          tile SIGNOFF PASS
       (clean                 signoff                                                                  (27, release 28);
       clone)                                                                                          top ECO stopped,
                                                                                                       DRT-1231; SIGNOFF
                                                                                                       ALL: FAIL
E012   6066e4a      aed_top   ECO        12        +25.3   0       +10.4  0         0      --          A008's route by
       (A008's                                                                                         hand; DRT-1231
       route)                                                                                          retry held net648
E012a  6066e4a      aed_top   ECO        12        +3.9    0       +10.4  0         0      1,970.5     E012's first func
       (E012                                                                                           session kept,
       session 2)                                                                                      final by hand
P028   8faf193      aed_top   signoff    12        +3.9    0       +10.4  0         0      1,970.5     SIGNOFF PASS,
       (E012a)                                                                                         29 passed
P029   6066e4a      aed_top   signoff    12        +25.3   0       +10.4  0         0      1,972.0     SIGNOFF PASS,
       (E012)                                                                                          29 passed
=====  ===========  ========  =========  ========  ======  ======  =====  ========  =====  ==========  =================

Function runs of the sign-off command, at the top level:

=====  ===========  ======================  ==============================================================
Run    Commit       Checks                  Result
=====  ===========  ======================  ==============================================================
B001   df15efe      lock, design, bench     pass at both levels; latency 394, interval 392, N = 9
B002   f533d24      lock, design, bench     pass at both levels with the top-level bench (15 of 15 runs);
                                            latency 298, interval 296, N = 12
M001   df15efe      mutants                 21 of 30 general (85% needed), control passed; survivors in
                                            lanes other than 0
M002   lanes.hex    mutants                 26 of 30, 19 of 20 control; pass
       at 24 lines
M003   lanes.hex    bench, mutants          27 of 30, 19 of 20 control; pass
       at 48 lines
G001   bench with   gatesim (synthesised    12 of 12 runs pass on the synthesised top; the final netlist
       the power-   netlist)                was not there yet
       up window
C001   5d2c697      coverage                100% of lines and branches at both levels, before the bench
                                            changes (C001, C002) and after them (C003, C004)
M006   c980289      mutants                 28 of 30 general, 20 of 20 control; pass
M007   c980289      tile mutants            27 of 30, 15 of 20 control with the tile-level bench
M008   5fcd41a      tile mutants            28 of 30, 18 of 20 control with the tile-level bench as the tile's main
                                            bench (binds at a release); the top-level bench alone gave 26 and 12
M009   8019735      tile mutants            28 of 30, 19 of 20 control with the idle gate bench as an extra bench
                                            (mutant 91 caught); the tile-level bench alone 28 and 18 (binds at a
                                            release); survivors 4, 30 and 109
F002   19af6dd      flat timing             pass in func and shift at SS and FF on the final N = 12 top: setup +11.1 ps,
                                            hold +9.6 ps
L001   19af6dd      liberty against flat    3000 tile pins of P015 in func mode, the view less flat: setup at
                                            SS +50.86 ps at u_tile_10/shift_y[1], hold at FF +21.73 ps at
                                            u_tile_5/scan_in[3]; no pin fails in either view
H001   e5f54ac      hand-off views of the   the view script's LEF, Liberty at SS, TT and FF and the plain SDC
                    top from P015, in a     of each mode from P015's final database; scripts/handoff_lef.py
                    scratch folder          added 49 lines (M9 between the straps), and make
                                            check-handoff-lef passed 4 of 4 (371 signal pins on M1 to M7,
                                            23 M9 straps a rail); make handoff itself was not run
F004   add3eba      flat timing             P023's layout: func SS +36.9 / +28.5 ps, FF +185.3 / +5.8 ps; shift
                                            hold at FF -0.6 ps on scan_in[1] to u_tile_1's first scan flop: FAIL
F005   a77890f      flat timing             P024's layout: func SS +30.3 / +29.8 ps, FF +185.0 / +5.8 ps; shift
                                            SS +464.4 / +29.8 ps, FF +467.2 / +5.8 ps: PASS
F006   a77890f      flat timing             A007's layout, in the same call: func SS +40.7 / +24.9 ps, FF +192.0 /
                                            +5.7 ps; shift SS +463.1 / +24.9 ps, FF +467.2 / +6.2 ps: PASS
L002   355d240      liberty against flat    A007's layout, 3000 tile pins in func mode, the view less flat:
                                            setup at SS +33.99 ps at u_tile_11/syn_bits[32], hold at FF
                                            +25.63 ps at u_tile_2/scan_in[3]; no pin fails in either view
I001   355d240      integration figures     A007's layout: pin map, supply pins, bumps; clk insertion 489 ps
                                            SS, 309 ps FF; clk pin transition 20.9 ps SS: PASS
F008   8faf193      flat timing             E012a's layout: func SS +3.9 / +29.3 ps, FF +176.7 / +7.8 ps; shift
                                            SS +464.8 / +29.3 ps, FF +467.5 / +10.4 ps: PASS
F009   6066e4a      flat timing             E012's layout: func SS +26.3 / +29.5 ps, FF +179.2 / +7.8 ps; shift
                                            SS +464.8 / +29.5 ps, FF +467.5 / +10.4 ps: PASS
F007   0c5a88d      flat timing, shift      A007's layout, test controls free in shift mode: 0 registers
       (branch)     with every register     unclocked (41,363 with them held); func SS +40.7 / +24.9 ps, FF
                    clocked                 +192.0 / +5.7 ps; shift SS +463.1 / +24.9 ps, FF +467.2 / +5.7 ps:
                                            PASS
Q001   355d240      shift hold, every       A007's layout: 3,364 of the tile's and 995 of the top's registers
                    register clocked        unclocked with the controls held on the kit's Liberty; free, no
                                            scan input fails: tile +10.3 ps, top +6.2 ps at FF: PASS
T001   6856e7a      tile, controls free in  tile to GDS with the SDC's switch: the ECO's shift session
       (branch)     its shift sessions      reads hold at FF +10.2 ps with the controls free (A009's
                                            tile, held: +10.6 ps), no repair in either
A009   4cf5c31      both levels, one call   make signoff THREADS=8 from a clean clone, 12,959 s: SIGNOFF ALL:
                    of make signoff         PASS. Tile PASS 27 / release PASS 28 (setup +25.8 ps, hold
                                            +10.0 ps); top PASS 29 / release PASS 30 (setup +25.3 ps, hold
                                            +10.4 ps, IR 1.83%, clock slew 47.8 ps TT); route 0 markers
                                            after the 6th iteration, ECO clean with the DRT-1231 retry
F010   4cf5c31      flat timing, in A009    every register clocked in all sessions; func SS +26.3 / +29.5 ps,
                                            FF +179.2 / +7.8 ps; shift SS +464.8 / +29.5 ps, FF +467.5 /
                                            +7.8 ps: PASS
Q002   4cf5c31      shift hold, every       A009's layout, by hand: no scan input fails; tile +10.0 ps, top
                    register clocked        +10.4 ps at FF: PASS
L003   4cf5c31      liberty against flat    A009's layout, by hand: the view less flat: setup at SS +40.33 ps
                                            at u_tile_7/shift_x[0], hold at FF +21.44 ps at
                                            u_tile_3/scan_in[3]; no pin fails in either view: PASS
I002   4cf5c31      integration figures     A009's layout, by hand: pin map and bumps as I001; clk insertion
                                            500 ps SS, 317 ps FF; aclk 580 / 368 ps; clk pin transition
                                            20.7 ps SS: PASS
=====  ===========  ======================  ==============================================================

Hold in P006 is the worst hold slack over the corners (FF). P007 is in the flow's mode with the tree built.
G002 is at SS after repair and the incremental route of the moved nets; at FF it had +134.3 ps of setup and
+3.9 ps of hold. G003 gives the slack after the tree, since its global route was stopped. R001's figures are
the flow's own at SS and FF on the extracted wires; P010's hold is shift mode at FF, and its DRC count is the
sign-off deck's V6 spacing markers. G004 gives func-mode setup at SS and the worst hold over func and shift at FF
from the mode reports after every repair session. S004 is in ``sizing.rst``, P012 in ``tile_signoff.rst``,
M008 in ``tile_mutants_release.rst``, M009 in ``tile_idle_gate.rst``, P013 to P015, G012 to G018, R015, R016, E006 to E009, P021, P022, G019 to G021, R017, A004, A005, A006, E010, P023, F004, E011, P024, P025, F005, A007, F006, P026 and P027, G004, G005, R003, R004, E005 and F002 in ``top_n12.rst``, and P017 in
``tile_signoff.rst``, L002 and L003 in ``liberty_flat.rst``, F007 in ``flat_timing.rst``, A008, E012, E012a, P028, P029, F008 and F009 in ``top_n12.rst``, A009 and F010 in ``top_n12.rst``, I001 and I002 in ``integration_figures.rst`` and Q001, T001 and Q002 in
``shift_hold.rst``. R003's
slack is from the mode reports after routing; E005's and later are the ECO's and sign-off's. The top's routing runs
are recorded in ``top_routing.rst``, the top's whole sign-off (P010) in ``top_signoff.rst``, the tile's whole
sign-off (P009) in ``tile_signoff.rst``, release 1.0 (A001, P018 to P020) in ``release_1_0.rst``, R005, G007
to G010 and later top runs in ``top_n12.rst``, and the coverage
and mutant runs C001 to C004, M006 and M007 in ``coverage.rst``. Records: the routed tile and its sign-off run
(P006) in ``tile_routed.rst``, the mutant runs (M001 to M003) in ``mutants.rst``, the sizing of the tile (S003) in ``sizing.rst``, the scan-enable paths of the top in flow mode (P002)
in ``top_scan_enable.rst``, and the first placement at N = 9 (P004, P005) in ``placement_n9.rst``.

Runs toward release 1.3
-----------------------

Recorded in ``fixed_outline.rst`` (G022) and ``lane_enable.rst`` (the others), with M009 in ``tile_idle_gate.rst``.

=====  ===========  ======================  ==============================================================
Run    Commit       What                    Result
=====  ===========  ======================  ==============================================================
G022   c41fd6f,     fixed outlines and pin  tile core needed 75.870 um of the fixed 75.870; the top's floorplan
       6a8d540      table, floorplans only  from the pin table byte-identical to the derived one; each stop
                                            seen on a bad input
G023   e76589f      release 1.2 rebuilt by  tile to views in 53 min; top: -44.0 ps at global route, route
                    make, not one call      markers 13157, 2610, 1823, 64, 10, 10, 0 (as A009), 97 min; the
                                            top's timing ECO stopped in its third session, no final top
P031   e76589f      tile whole sign-off     SIGNOFF PASS, 27 passed; every recorded figure equal to A009's
                    on G023
P030   62fe988      idle tile power         0.862 mW (clock 0.431, switching 0.243, leakage 0.041); busy
                                            6.867 mW
B003   71b5b16      lock, design, bench of  PASS: design 14 of 14 (twelve runs), bench 15 of 15
                    the ECO configuration
M010   71b5b16      mutants of the ECO      30 of 30, 20 of 20 control; no survivor
                    configuration
M011   d65c251      mutants, --seed 2, 17-  25 of 30, 17 of 20 control; the 8 survivors in release 1.2's
                    run bench (review)      logic
E013   69c9fcb      functional ECO on       259 cells placed (largest move 8.3 um), 508 nets routed with
                    G023's 6_route, every   every other net held: markers 2028 after the first iteration,
                    other net held          209 to 425 from the 15th to the 18th; stopped
E014   2d16fce      functional ECO on       routed clean after 6 iterations (4965, 782, 632, 20, 1, 1, 0),
                    G023's 6_route, nets    35 min; scratch equiv PASS 6 of 6, structure PASS, frozen 5 of 6
                    within 1 um left free   (only the filler exception unmatched); timing ECO's shift session
                                            stopped on RSZ-3009 (hold at FF -129.2 ps, 40 endpoints)
=====  ===========  ======================  ==============================================================

Runs for the reset handshake mend
---------------------------------

Recorded in ``reset_handshake.rst``.

=====  ===========  ======================  ==============================================================
Run    Commit       What                    Result
=====  ===========  ======================  ==============================================================
B004   609b421      lock, design, bench of  PASS at the top and in the ECO configuration, 15 of 15 each;
                    both configurations     each new case fails on a3e93b2's RTL
M012   609b421      top mutants             30 of 30, 20 of 20 control
G024   c1f2fd4      tile and mended top     tile to views; top: global route with the ready ports at
                    by make                 +12.2 ps (SS) and +46 ps hold (FF); route 22 markers, rounds
                                            19 and 19, then a repair session by hand with 20 cells moved:
                                            0 markers; ECO and finish: +9.5 ps setup at SS, +6.5 ps hold
P032   a33f872      tile whole sign-off     SIGNOFF PASS, 27 passed
                    on G024
P033   6623831      tile release bars on    SIGNOFF PASS, 28 passed
                    G024
P034   c1f2fd4      top whole sign-off on   SIGNOFF FAIL, 27 passed; electrical (slew 0.473 ns on a tile
                    G024                    output net) and clocks (port skew 56.7 ps at SS) fail
F011   c1f2fd4      flat timing on G024     FAIL: hold -2.7 ps at FF in func and shift mode, one endpoint
G025   ee1ad69      top mend on G024's      12 buffers, one clock buffer sized up; 26 nets freed, 422
                    routed top, by make     rerouted, 0 markers after 9 iterations; then finish and views;
                                            route stamp written by hand for ee1ad69's route repair script
P035   ee1ad69      top whole sign-off on   SIGNOFF PASS, 29 passed; setup +10.5 ps at SS, hold +7.3 ps at
                    G025, recorded          FF, slew 0.318 ns, port skew 25.4 ps
P036   ee1ad69      top release bars on     SIGNOFF PASS, 30 passed
                    G025
F012   ee1ad69      flat timing on G025     PASS: setup +10.0 ps at SS, hold +7.3 ps (func) and +6.8 ps
                                            (shift) at FF
P037   b63b150      tile whole sign-off on  SIGNOFF PASS, 27 passed, figures as P032's; written to
                    G024, recorded          ``signoff.csv`` in place of A009's
=====  ===========  ======================  ==============================================================
