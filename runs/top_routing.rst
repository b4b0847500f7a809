First routing of the top
========================

These runs took ``aed_top`` from a new placement, with the scan chains threaded through the tiles, to a routed
and finished database and its GDS. The tile's views come from the routed tile of P006, with its obstruction on M6 left out of the LEF.

Obstruction on the tiles' supply layer (P007)
---------------------------------------------

The first global route after P007 ran the router's extra iterations for over an hour without removing the
overflow. The tile's abstract obstructed all of M6 over each tile, the layer that holds only the tile's supply
straps, so the top's horizontal signals had M2, M4 and M6 inside the 15.66 um spine and nothing above the tiles.
The view script now drops the M6 obstruction from the tile's LEF and keeps the straps as pins, so the top can
route M6 between them. With that, global routing finished, and the detailed route that followed came down to
181 violations after 21 iterations, most of them on one rule::

    Viol/Layer          M2     M3     M4     M5     M6
    Rect Only           27      0     18    102      3

The clock trunk and branches had a non-default rule of double width and double spacing. Wide wires on M2 to M5
break the rule that shapes be plain rectangles at jogs and vias, so the rule now doubles the spacing only. The
same change split the register file's longest clock leaf (115 um, 73 ps of slew at SS) into spans of 60 um with
a buffer each.

Threaded scan chains and a new route (P008, G002)
-------------------------------------------------

Placement now threads each top chain through its tile's six chains and back through a lockup latch, and P008
placed that netlist at +84.8 ps (func +85.5 ps). The clock tree left +33.8 ps and +10.4 ps of hold at SS after
repair. Global routing (G002) again needed 34 extra iterations, all for a few gcells on the spine's centre line::

    violation type: Horizontal congestion
    comment: capacity:21 usage:22 overflow:1
    bbox = (181.8300, 80.3700) - (182.4000, 80.9400) on Layer -

Repair on the global routes reached +1.3 ps at SS, but after hold repair and the incremental route of the moved
nets, the stage ended at -129.8 ps at SS (15 endpoints) and -5.9 ps of hold, +134.3 ps and +3.9 ps at FF. The
worst paths are AXI4-Lite reads from ``s_axi_araddr`` through the read multiplexer of the register file, whose
registers spread along a third of the spine, and the scan input of the farthest tile in the flow's mode::

    s_axi_araddr[2] -> s_axi_rdata[6]      -129.8 ps   place1922/Y BUFx2 drives 47.3 fF, 312 ps slew
    scan_in[11] -> u_tile_11 scan_in[0]     -50.1 ps
    result_valid -> win_count[254]          -25.8 ps

The rerouted nets detour around the crowded gcells, so the re-routed slack is worse than the slack that repair
saw.

Detailed route (R001) and the routed timing
-------------------------------------------

Detailed routing of G002 on 8 threads went from 18,318 markers after the first iteration to 10 at the 19th and
to one at the 21st, an M3 spacing between a signal and VDD::

    violation type: Metal Spacing
        srcs: net:_02847_ net:VDD
        bbox = (132.3540, 79.6330) - (132.3630, 79.6670) on Layer M3

The later iterations ran on one thread, several minutes each, and the 43rd cleared the marker after 2 hours 50
minutes in all. A rerun that stopped at iteration 22 (R002) was started as a fallback and stopped once R001 had
finished. The extracted wires then gave far better timing than the global-route estimate:

=======  ==========  ==========  ========  ========
Corner   Setup WNS   Setup TNS   Hold WNS  Hold TNS
=======  ==========  ==========  ========  ========
SS       -15.7 ps    -15.7 ps    +16.9 ps  0
TT       +141.0 ps   0           +11.3 ps  0
FF       +196.9 ps   0           +9.5 ps   0
=======  ==========  ==========  ========  ========

The one failing endpoint is the enable of the counters' clock gate, from the last flip-flop of the core reset
synchronizer. That flip-flop is clocked at the registers' target (about 500 ps), while the gate sits on a
column tap (about 330 ps), so the enable path loses the tree below the gate, about 180 ps.

Timing ECO (not in the chain)
-----------------------------

``flow/common/eco.tcl`` repairs on the extracted wires, legalizes only new and resized cells, frees the wires of
the nets whose pins changed or moved, and routes them again. It was tried on the routed tile with a hold margin
of 35 ps, which added 28 hold buffers and freed 56 nets. The detailed router then routed every net again over
the wires already there, with 466,781 markers at 60% of the first iteration with every guide kept, and
288,230 at 30% with the guides of the untouched nets cleared. The stage is therefore left out of the chain,
and the top finishes its routed database directly.

Spreading the spine (attempt B, not kept)
-----------------------------------------

A second placement at a density of 0.45, in place of 0.6, spread the west end's logic over two thirds of the
spine, and a second clock tree put each of the six branches on a row of its own, 2.16 um apart, off the centre
line. Placement gave +91.6 ps and the tree +35.1 ps, but global routing was still in its extra iterations after
38 of them and 40 minutes, later than G002 at the same point, so the run was stopped and the scripts went back
to G002's settings. The rows of the spine's centre line are therefore not crowded by the clock branches alone.

Reproduction
------------

The placement and clock tree of G002 were rebuilt from the committed scripts at four threads and gave the same
figures (+84.8 ps placed, +33.8 ps and +10.4 ps after the tree).
