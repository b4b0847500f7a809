Whole sign-off of the tile
==========================

Run P012 at N = 12
------------------

Run P012 ran ``signoff run signoff/aed_tile.toml -j 4 --record`` on the tile rebuilt at N = 12 from synthesis
(commit f533d24 for the RTL and flow, 5fcd41a for the bench), placed and routed with ``THREADS=8``. The tile's
own bench is now its main bench (``runs/tile_mutants_release.rst``), so the mutant figures are the ones that
bind at a release. The run wrote the tile's rows of ``runs/signoff.csv``; a run without ``--record`` just before
it passed every check but record, whose figures had moved with N::

    SIGNOFF PASS aed_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  goals        1 of 1 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 13007 markers lie in 13 rules that stock blocks break too, and are not judged

=========================  =========  =========================  ========
Figure                     Value      Figure                     Value
=========================  =========  =========================  ========
setup slack, func, SS      +25.8 ps   hold slack, func, FF       +10.0 ps
setup slack, shift, SS     +6.63 ns   hold slack, shift, FF      +10.0 ps
utilization                62.34%     outline ratio (max 1.03)   1.017
IR drop                    0.27%      clock skew                 51.9 ps
power                      6.87 mW    placed cells               24,345
mutants, all               93.3%      mutants, control           90%
lines                      100%       branches                   100%
=========================  =========  =========================  ========

The tile's side of 76.41 um comes from the synthesised area and the 16% growth measured on the N = 9 tile; the
routed utilization of 62.34% confirms it (review finding R8, now N3). The power is that of the tile bench's
workload at the peak interval, no longer of the top's workload. Detailed routing took 17 min 32 s on 8 threads
and ended with 0 markers.

Run P009 at N = 9
-----------------

Run P009 ran ``signoff run signoff/aed_tile.toml --record`` on the routed tile of P006 (unchanged layout) at
commit c980289, with the tile-level bench as an extra bench and the top-level bench of that commit. It is the
first whole run of the tile that passes, and it wrote the tile's rows of ``runs/signoff.csv``::

    SIGNOFF PASS aed_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    PASS  slack        30 of 30 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     4 of 4 items passed
    PASS  drc          3 of 3 items passed
            note: 11611 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

From ``build/signoff/aed_tile/report.json``:

=========================  =========  =========================  ========
Figure                     Value      Figure                     Value
=========================  =========  =========================  ========
setup slack, func, SS      +31.5 ps   hold slack, func, FF       +1.3 ps
setup slack, shift, SS     +6.64 ns   hold slack, shift, FF      +1.3 ps
utilization                61.85%     IR drop                    0.27%
clock skew                 27.3 ps    clock slew                 38.5 ps
power                      5.39 mW    placed cells               21,535
mutants, all               90%        mutants, control           75%
lines                      100%       branches                   100%
=========================  =========  =========================  ========

The run before it, on commit 88cc77f with the earlier top-level bench, failed only on the pending list: the rows
for the tile's mutants and its record no longer failed, so they were removed. The mutant figures count the
tile-level bench, which the command does not count at a release. For the top-level bench alone, which binds at a
release, P009 notes 86.7% of all mutants and 60% in control logic, against bars of 85% and 70%::

    note: control: 60.0% by the design's own bench alone, which is what binds at a release
    note: survivor 91 (control): rtl/aed_tile.sv:88: u_input.start inverted in 'busy | start', in the logic of u_idle_gate.enable

Not checked here: the tile's antenna rules (the kit has none), and the DRC deck ran on 36 of the die's 64
windows, as the command draws them.

Release bars on the P012 build (P017)
-------------------------------------

``signoff run signoff/aed_tile.toml --release -j 4`` on the same build folder as P012 (not a clean build), with
the configuration of commit e5f54ac, passed every release bar::

    SIGNOFF PASS aed_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures equal P012's (setup +25.8 ps at SS, hold +10.0 ps at FF, outline ratio 1.0169, 6.87 mW). This run is
a check of the bars before the release, not the release record, which needs a clean build.
