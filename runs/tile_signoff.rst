Whole sign-off of the tile
==========================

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
