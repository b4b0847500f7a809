The tile's timing views against flat timing (L001)
==================================================

The top signs off with every tile read as its Liberty view (``aed_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``), which
``write_timing_model`` makes from the routed tile in a session with one corner loaded, no port drivers and the
tree built. This run measures how well the views stand in for the tile. Every tile pin of the top is timed twice,
once over the views and once flat with each tile's netlist and SPEF in place, and the worst slack through the pin
is compared. Setup is compared at SS and hold at FF, in func mode.

Method
------

``scripts/liberty_flat.sh`` starts four OpenSTA sessions, one thread each: the Liberty view at SS and FF, and
flat at SS and FF. Both views read the top's netlist, the top's SPEF, ``constraints/aed_top.sdc`` with the tree
built, propagated clocks and the 5% derates, as ``scripts/flat_timing.sh`` does. Flat, the tiles' registers are
left out of the mean clock arrival while the SDC is read, so the port budgets count from the top's registers in
both views. For every pin of the twelve ``aed_tile`` instances the session keeps the worst path from
``find_timing_paths -through`` the pin. Flat, each search is bounded by the pin's fan-in startpoints and fan-out
endpoints, which keeps the same paths and takes milliseconds instead of about a second. A second set of sessions
times the 20 largest differences of each check again with full searches, which must give the same slack, and
writes their paths. Each flat session also checks 31 of its own pins both ways. The run fails on a missing
input, a session that does not finish and a pin that is timed in one view only.

The run on P015::

    make liberty-vs-flat FLAT_TOP_NETLIST=/var/cache/mantaro-aed/top_p015_snapshot/6_final.v \
      FLAT_TOP_SPEF=/var/cache/mantaro-aed/top_p015_snapshot/6_final.spef \
      LIBERTY_FLAT_OUT=/var/cache/mantaro-aed/liberty_flat_p015

The tile came from its build folder as written at 18:27 (``6_final.v``, ``parasitics_ss.spef``,
``parasitics_ff.spef`` and the two views). The output folder lists the checksums of every input. The run took
about 8 min and ended with ``LIBERTY AGAINST FLAT PASS``. Two earlier runs on the same inputs gave the same
figures to the hundredth of a ps.

The top's ``6_final.spef`` serves both corners, as in flat timing. On bad inputs the run failed each time for its
stated reason. ``make liberty-vs-flat-selftest`` passes a missing tile SPEF and expects
``FAIL: missing file``. By hand, an SS view without the two check arcs of ``syn_bits[0]`` failed with ``setup:
12 pins could not be timed in both views``, and a 20 s time-out failed all four sessions with ``sta timed out``.

=============  =====  =========  ========  ====================  ==================
Session        Check  WNS ps     Pins      Measurement s         Listed pins s
=============  =====  =========  ========  ====================  ==================
Liberty at SS  setup  +11.11     3000      63                    10
flat at SS     setup  +11.11     3000      267                   202
Liberty at FF  hold   +9.85      3000      72                    10
flat at FF     hold   +9.56      3000      271                   207
=============  =====  =========  ========  ====================  ==================

Of the 256 pins of each tile in the view, 250 were compared. The clock pin is compared by arrival only. Five
pins carry no path in either view: ``scan_en`` and ``test_mode``, which func mode holds at 0, ``scan_in[0]``,
which a top-level scan port feeds and func mode leaves false, and ``VDD`` and ``VSS``, which only the view has.

Results
-------

The difference is the view's slack less the flat slack, so a positive figure means that the view is optimistic.

=====  ==========================  ===========  =========  ==========
Check  Pin                         Liberty ps   Flat ps    Difference
=====  ==========================  ===========  =========  ==========
setup  ``u_tile_10/shift_y[1]``    +422.65      +371.79    +50.86
setup  ``u_tile_1/scan_in[2]``     +485.39      +508.57    -23.18
hold   ``u_tile_5/scan_in[3]``     +147.85      +126.12    +21.73
hold   ``u_tile_10/shift_y[1]``    +127.21      +139.22    -12.01
=====  ==========================  ===========  =========  ==========

The largest setup difference is +50.86 ps and the largest hold difference +21.73 ps. The top wires each tile's
``scan_out[i]`` back to its own ``scan_in[i+1]``, so the path through ``u_tile_5/scan_in[3]`` is also the path
through ``u_tile_5/scan_out[2]``, and both of its ends lie in the same tile. The differences fall into groups:

==========  ==========================================  =====  ===============  ===============
Group       Pins                                        Count  Setup ps         Hold ps
==========  ==========================================  =====  ===============  ===============
inputs      ``syn_bits``, ``prior``, ``shift_x``,       1020   +13.8 to +50.9   -12.0 to +11.2
            ``shift_y``, ``start``, ``rst_n``
outputs     ``corr``, ``weight``, ``done``,             1860   -21.6 to -12.3   +13.2 to +18.2
            ``consistent``, ``scan_out[5]``
scan loops  ``scan_out[0]`` to ``[4]``,                 120    -23.2 to +12.4   -5.6 to +21.7
            ``scan_in[1]`` to ``[5]``
==========  ==========================================  =====  ===============  ===============

The smallest slack through a tile pin is +30.12 ps of setup flat at ``u_tile_11/consistent`` (+15.26 ps in the
view) and +11.88 ps of hold flat at ``u_tile_4/corr[71]`` (+27.73 ps in the view). The view overstates the hold
margin at that pin by 15.9 ps, and no path fails in either view.

Causes
------

Setup through the inputs is optimistic because the view's setup and hold values are scalars, made with an ideal
edge at the tile's pins, while at the top several inputs arrive slowly. ``shift_y[1]`` of ``u_tile_10`` is driven
by an INVx1 over 27 fF of wire, and flat the first buffer inside the tile takes 109 ps at that slew::

     1   27.01  350.29  131.21  735.20 ^ _12618_/Y (INVx1_ASAP7_75t_L)
     1    0.78   23.15  109.16  844.36 ^ u_tile_10/hold1904/Y (BUFx2_ASAP7_75t_L)

The view also leaves the tile's inner data and clock paths without the 5% derates, because a check arc is not
derated. The arrival at the tile's edge is the same in both views to 0.6 ps, so the whole difference lies inside
the tile. A session of the tile alone with the view's settings gives the setup margin of this pin (rise) as
follows. Flat, the same pin behaves as a margin of 50.3 ps.

==================  ==============  ============
Input slew          No derate       5% derates
==================  ==============  ============
ideal (the view)    -0.29           +16.65
350 ps              +35.72          +54.45
==================  ==============  ============

Through the outputs the view is pessimistic for setup and optimistic for hold. The arrival at the first load past
the tile's edge is later than flat by 21 ps on average at SS and 16 ps at FF. The clock-to-output arcs carry the
10 fF ``set_load`` of the tile's SDC, and the top then adds its real load through the arc's load table. Writing the
views again from the tile's netlist and SPEF with the same settings gives the hand-off views' timing exactly, and
without ``set_load`` every clock-to-output arc is 27.2 ps shorter at SS and 12.2 ps shorter at FF (``corr[71]`` at
SS, 11.52 fF: 333.85 ps against 306.62 ps). On hold a second cause adds to it, because the arcs keep only the late
arrival. The tile alone at FF without derates reaches ``scan_out[2]`` at 216.29 ps late and 205.77 ps early, so a
hold check at the top launches 10 ps too late. Together these account for most of the +19.45 ps at the edge and of
the +21.73 ps on ``u_tile_5/scan_in[3]``.

On hold through the inputs the view is mostly optimistic by 4 to 11 ps, because its hold values carry no
derates. Slow inputs such as ``shift_y`` turn it pessimistic (to -12.0 ps), because their slow edge delays the
flat path. The scan loops launch and capture in the same tile, so both effects meet there.

The clock insertion that the view records (138.3 and 199.4 ps at SS, 86.7 and 127.5 ps at FF) agrees with the
tile's tree within 6 ps once the derates are applied. The view's clock pin capacitance makes the late arrival at
the tiles' clock pins about 2 ps earlier than flat (``u_tile_5/clk`` at SS: 300.55 ps against 302.36 ps). The top's
registers move with it, and the port budgets count from ``cor_bits[8]`` (528.95 ps late) in the view and from
``overrun_count[4]`` (531.59 ps) flat.

Three further tries, each on the same inputs, changed nothing. Views written by ``flow/common/views.tcl`` with
``set_load 0 [all_outputs]`` after the SDC, and views written with every derate at 1.0, were byte for byte the
hand-off views apart from their date. Derating the tile's cell at the top (``set_timing_derate -cell_delay`` on
``*/aed_tile``, 0.95 early and 1.05 late, in a scratch copy of the SDC) left every one of the 3,000 slacks of
each check as it was, and the flat sessions then failed on the two unmatched objects, as the script requires.
Settings made after the SDC therefore do not reach ``write_timing_model`` here, and the load that shortened the
arcs above was removed from the SDC itself. The view script is unchanged, and flat timing stays the top's
reference.

Not checked
-----------

* Shift mode, setup at FF, hold at SS and the TT view.
* Paths that stay inside one tile, which the view does not model, and slew, capacitance, fanout and pulse width.
* The tiles' clock pins, which are compared by arrival and not by slack.
* Only the 40 listed pins and 62 sampled pins were timed again with full searches. Every other slack rests on
  the bounded search.
* The tile was read from its live build folder, not from a snapshot. The output folder records its checksums.
* The sessions of the tile alone behind the causes above were run by hand, outside the script.

L002: the views of A007's build
-------------------------------

The same comparison on the layout of run A007 (commit a77890f, the tile's views and the top's final netlist and
SPEF from its build folder, untouched since P026), run at commit 355d240 beside A008's tile build::

    make liberty-vs-flat LIBERTY_FLAT_OUT=<scratch>/liberty_flat_a007

It took 13 min 5 s and ended with ``LIBERTY AGAINST FLAT PASS``.

=============  =====  ========  ======  =======  ========
Session        Check  WNS ps    Pins    Untimed  Seconds
=============  =====  ========  ======  =======  ========
Liberty at SS  setup  +40.75    3000    60       112
flat at SS     setup  +40.74    3000    36       423
Liberty at FF  hold   +6.16     3000    60       129
flat at FF     hold   +5.71     3000    36       439
=============  =====  ========  ======  =======  ========

=====  ==========================  ===========  =========  ==========
Check  Pin                         Liberty ps   Flat ps    Difference
=====  ==========================  ===========  =========  ==========
setup  ``u_tile_11/syn_bits[32]``  +478.39      +444.40    +33.99
setup  ``u_tile_1/scan_in[2]``     +493.46      +517.55    -24.09
hold   ``u_tile_2/scan_in[3]``     +166.19      +140.56    +25.63
hold   ``u_tile_8/scan_in[2]``     +171.13      +171.38    -0.25
=====  ==========================  ===========  =========  ==========

The largest setup difference, +33.99 ps, is on the syndrome inputs of the two east tiles of the lower row, each
fed from the spine's ``column_syndrome`` registers; the arrival at the tile's edge agrees within 0.6 ps, so the
difference lies inside the tile, as in L001. The largest hold difference, +25.63 ps, is on a scan loop of
``u_tile_2`` (``scan_out[2]`` to ``scan_in[3]``), whose flat slack is +140.56 ps. It is 0.63 ps more than the
25 ps that the top's flow adds to the hold uncertainty at the tiles' clock pins for the views' error, so that
margin does not cover every pin; the pins where hold is tight are covered: the smallest flat hold slack through a
tile pin is +5.71 ps at ``u_tile_4/corr[71]`` (+21.46 ps in the view, 15.75 ps optimistic), and the smallest
flat setup slack +59.06 ps at ``u_tile_10/consistent`` (+44.36 ps in the view). Flat timing stays the top's
reference: F006 on the same layout passes (setup +40.7 ps, hold +5.7 ps).

L003: the views of A009's build
-------------------------------

``make liberty-vs-flat THREADS=4`` on A009's build (commit 4cf5c31), by hand after the call, 9 min 2 s,
``LIBERTY AGAINST FLAT PASS``::

    session    check       WNS      TNS  failing   data  untimed  clock  seconds listed s
    liberty_ss setup     24.94     0.00        0   3000       60     12       75       10
    flat_ss    setup     26.34     0.00        0   3000       36     12      316      208
    liberty_ff hold      10.36     0.00        0   3000       60     12       88       11
    flat_ff    hold       7.81     0.00        0   3000       36     12      321      217

=====  ==========================  ===========  =========  ==========
Check  Pin                         Liberty ps   Flat ps    Difference
=====  ==========================  ===========  =========  ==========
setup  ``u_tile_7/shift_x[0]``     +513.14      +472.81    +40.33
setup  ``u_tile_11/scan_in[2]``    +499.77      +526.98    -27.21
hold   ``u_tile_3/scan_in[3]``     +148.96      +127.52    +21.44
hold   ``u_tile_7/shift_x[0]``     +108.08      +111.28    -3.20
=====  ==========================  ===========  =========  ==========

The largest setup difference, +40.33 ps, is on ``u_tile_7/shift_x[0]`` from the top's ``lane_shift_x[28]``
register, with +472.81 ps of flat slack; the next are the syndrome inputs of the two east tiles of the lower row
(+29.9 to +31.5 ps), as in L002. The arrival at the tile's edge agrees within 2.8 ps on each of these, so the
difference lies inside the tile. The largest hold difference, +21.44 ps, is on the scan loop of ``u_tile_3``
(``scan_out[2]`` to ``scan_in[3]``), with +127.52 ps of flat slack; it lies within the 25 ps that the top's flow
adds to the hold uncertainty at the tiles' clock pins, which L002's +25.63 ps did not. Where slack is smallest the
view is optimistic on hold and pessimistic on setup: the smallest flat hold slack through a tile pin is +7.81 ps at
``u_tile_1/scan_out[5]`` (+23.65 ps in the view, 15.84 ps optimistic), and the smallest flat setup slack
+54.91 ps at ``u_tile_10/consistent`` (+40.02 ps in the view, which the top's sign-off reads: its path to
``lane_fail_count[335]`` is the top's second worst setup path in A009). Flat timing stays the top's reference:
F010 on the same layout passes (setup +26.3 ps, hold +7.8 ps).
