Tile idle gate check (M009)
===========================

The tile's input stage and busy flag run on the free-running clock (the plan, section Tile). All other
registers of the tile sit behind one of its four clock gates: the idle gate, the posterior gate, the ring gate
and the output gate. The idle gate opens on busy, on a start at the pins or on reset (the design review, row
R3). The other three open only on the load, write, output-load and reset signals of a decode. While the tile is
idle, none of the four gates should pass an edge, so only the input stage sees the clock. Note that the plan
itself states no rule on idle clocking or on power, so the check below rests on those two sources.

The tile's own bench could not see this. Mutant 91 of the tile's draw (``start`` inverted in the idle gate's
enable) holds the gate open while the tile is idle and closes it at the edge that samples a start. Every
result is unchanged, so the mutant survived run M008 (``tile_mutants_release.rst``).

The check
---------

The bench follows the busy flag and the registered reset from ``start``, ``rst_n`` and ``done``. An edge counts
as idle when the tile is not busy, ``start`` is low and the tile is not in reset. A probe counts the rising
edges of every clock gate's ``GCLK``, and the bench reports an error at each idle edge that any gate passes::

    ERROR edge 10: 1 gated clock edges while the tile is idle

The RTL's hierarchical names do not exist in a netlist, and the flat netlist from which the mutant runs are
made names no internal net at all. The probe is therefore bound to the kit's clock gate cell
(``ICGx2_ASAP7_75t_L``), a module that the RTL build and every netlist contain. Sign-off's design check refuses
a bind in the design's own bench::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/aed_tile_tb.sv:19 bind ICGx2_ASAP7_75t_L

For that reason the probe is in a file of its own, ``tb/aed_tile_gate_probe.sv``. Only an extra bench in
``signoff/aed_tile.toml`` builds it. That bench is the tile bench with the probe, and it runs gaps, busy and
reset with ``+idle_gate``. Sign-off runs an extra bench only on the RTL, for coverage and mutants, so the check
never reaches gate-level simulation. The tile bench's own eight runs build no probe and judge no idle edge. A
run with ``+idle_gate`` but no probe built in fails, so the check cannot drop out unnoticed.

Bad inputs
----------

The check was shown to fail on the bad inputs below. The first two were built in a scratch copy outside the
repository with Verilator and ``tests/models/icg_model.v``. The third is ``--only coverage`` on a scratch copy
of 8019735 with the same enable tied to 1.

==========================================================  ======================================================
Bad input                                                   Result
==========================================================  ======================================================
idle gate enable tied to 1 in ``rtl/aed_tile.sv``           gaps, busy and reset fail from edge 10 on; gaps
                                                            without ``+idle_gate`` passes
tile bench without the probe, run with ``+idle_gate``       ``BENCH FAIL test=gaps: +idle_gate given, but no
                                                            clock gate probe is built in``
idle gate enable tied to 1, sign-off coverage               ``ERROR coverage``: run ``test=gaps,idle_gate``
                                                            does not pass; SIGNOFF FAIL (167 s)
mutant 91, in run M009                                      caught by ``aed_tile_tb.test=gaps,idle_gate``
==========================================================  ======================================================

From the log of mutant 91::

    BENCH FAIL test=gaps: 8 errors, first at edge 10: 1 gated clock edges while the tile is idle

Runs
----

Every run used ``-j 3`` and its own ``--out`` folder under this clone's build folder, on the same machine.
Commit 8019735 holds the idle gate bench, and c41fd6f is the commit before it.

=====================================================  ========  ===============================  =========
Command                                                Commit    Verdict                          Wall time
=====================================================  ========  ===============================  =========
``--only lock,design,bench``                           c41fd6f   PASS, 3 passed                   115 s
``--only mutants`` (M008's draw)                       c41fd6f   PASS, 28 of 30, 18 of 20         232 s
``--only lock,design,bench``                           8019735   PASS, 3 passed                   106 s
``--only mutants`` (M009)                              8019735   PASS, 28 of 30, 19 of 20         260 s
``--only coverage``                                    8019735   PASS, 120 of 120 lines, 28 of    183 s
                                                                 28 branches
=====================================================  ========  ===============================  =========

The eight runs of the tile bench take 2.0 s of wall time together, and the three idle gate runs take 0.3 s.
From M009::

    PASS  mutants      2 of 2 items passed, 258 s
    all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    note: control: 90.0% by the design's own bench alone, which is what binds at a release

============  ==========  ==============  =========================================
Run           General     Control         Survivors
============  ==========  ==============  =========================================
M008          28 of 30    18 of 20        4, 30, 91, 109
M009          28 of 30    19 of 20        4, 30, 109
M009, own     28 of 30    18 of 20        4, 30, 91, 109 (binds at a release)
bench alone
============  ==========  ==============  =========================================

Coverage is unchanged, since the idle gate runs repeat stimulus of the tile bench.

Survivors
---------

Mutants 4 and 109 (``start`` stuck at 1 in ``start & ~busy_copy``) make the input stage reload the syndrome,
prior and shift selects at every idle edge. Those registers are on the free-running clock, so no clock gate
shows the change, and the mutant runs' netlist keeps no name by which a bench could read them. The reloaded
values reach the outputs only from a reset to the next ``done``, where the plan leaves the outputs undefined.
No check that keeps to the plan can catch them. Mutant 30 stays a survivor for the reason given in
``tile_mutants_release.rst``.

Not run and weaknesses
----------------------

* Gate-level simulation was not run, because this clone's build holds no synthesised or final netlist. The tile
  bench's own runs now also follow the busy flag, in initialised variables and without the probe, and that
  change has not been run on a netlist.
* Because an extra bench does not count at a release, mutant 91 still counts as a survivor in the release
  figure (18 of 20 in control logic).
* The probe is bound only to ``ICGx2_ASAP7_75t_L``. A gate built from another cell would go unwatched, and the
  summary line (``4 clock gates watched``) is the only sign of that.
* The busy flag is modelled from ``done``, the same way as the RTL's flag. A ``done`` at the wrong edge fails
  the result checks first.
* ``make tile-bench`` builds the tile bench without the probe. The check runs only through sign-off, and in CI
  through the tile's coverage (``make coverage``), which fails when an idle gate run fails.
