Tile mutants at a release
=========================

The tile is now signed off with its own testbench. The ``bench`` entry of ``designs/aed_tile.json`` names
``aed_tile_tb`` with eight runs (workload, gaps, consistency, shifts, priors, busy, reset and reset_hold), and
the tile's configuration holds no extra bench. Before, the design's own bench was the top-level bench, which
tests the tile where it stands as ``dut.u_tile_0``, and the tile-level bench was an extra bench. The command
counts an extra bench for the mutant bars, but not at a release, so the figures of the top-level bench alone
were the ones that bound. The top-level bench is unchanged and still signs off ``aed_top``.

You can see the release judgement of the mutants without a layout only through the notes of an ordinary run.
``--release`` runs every check and refuses ``--only``::

    SIGNOFF ERROR: a release runs every check: drop --only

With an extra bench present, the mutants check notes the figure of the design's own bench alone. With the
tile-level bench as the design's own bench and no extra bench, the figures that the check prints are the ones
that bind at a release. Since run M009 (``tile_idle_gate.rst``) the tile's configuration holds one extra bench
again, the idle gate bench, and the release figures are those that the check notes for the design's own bench.

Runs
----

Every run was ``signoff run signoff/aed_tile.toml --only lock,design,bench,mutants -j 3`` at ``CHECK_UNITS`` =
12, each with its own ``--out`` under ``/var/cache/mantaro-aed/tilebench``. The RTL is that of commit f533d24.

==========  ===================================================  =========  =========  =========  =========
Folder      Benches                                              General    Control    Bench      Mutants
==========  ===================================================  =========  =========  =========  =========
before      top-level, with the old tile-level bench as extra    27 of 30   15 of 20   426 s      585 s
before      top-level alone (binds at a release)                 26 of 30   12 of 20
after1      tile-level as its own bench, reset runs changed      27 of 30   18 of 20   79 s       210 s
final       the same, with the unshift decodes in the shifts     28 of 30   18 of 20   76 s       196 s
            run
==========  ===================================================  =========  =========  =========  =========

The bars are 85% of 30 (26) and 70% of 20 (14). In ``before`` the top-level bench alone missed the control
bar, as the mutants check noted::

    note: all: 86.7% by the design's own bench alone, which is what binds at a release
    note: control: 60.0% by the design's own bench alone, which is what binds at a release

From ``final``::

    PASS  mutants      2 of 2 items passed, 196 s
    all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

In ``after1`` the tile-level bench lost mutant 28, which the top-level bench's shifts run had caught. It is one
select line of the unshift's rotation by shift_x mod 4, on one bit. A stuck term of the unshift shows only
when a decode under a shift that selects it has a one on that bit, and the tile vectors' decisions are light
(a weight of 18 at most). The vector generator now adds decodes of errors whose qubits share no check to the
shifts set until every output bit of each of the three rotations (columns, rows mod 4, rows div 4) has been 1
under every amount. That took 58 decodes, so the shifts run has 130 decodes and 38,495 cycles. The longest run
uses 0.21 s of processor time, against the 10 s limit of a mutant run.

Mutants caught by the new runs
------------------------------

======  ==========================================  ==============  ==============================================
Number  Mutant                                      Caught by       First error
======  ==========================================  ==============  ==============================================
8, 106  ``running`` set again at the next start     reset           ``done high 3 edges after start, expected at
                                                                    291``
103     ``reset`` stuck at 0 in ``finishing``       reset           ``done high 1 edges after start, expected at
                                                                    291``
105     the reset sets ``running``                  reset_hold      ``done high 2 edges after start, expected at
                                                                    291``
28      a select line of the unshift stuck at 0     shifts          ``vector 185: corr differs from the model``
======  ==========================================  ==============  ==============================================

Mutants 8 and 106 need a reset that stops the counters in the last layer's write-back cycle, so one reset of
the reset run is now first sampled 3456/N - 1 edges after the start. The offset of 300 that it replaces lay
after the end of a decode at N = 12. Mutant 103 needs a reset of one cycle at the last write-back, since a
longer one also clears the next stage of the finish. The plan gives no minimum low time for a tile's
``rst_n``, which the tile registers once, so the reset run now also holds one reset for a single cycle. Mutant
105 lets the counters run through a reset. It shows only after a reset held until the decode's last
write-back, which is what reset_hold applies.

Survivors
---------

No input at the tile's pins reveals any of the four survivors. Run M009 catches 91 with the idle gate bench,
which watches the tile's clock gates. That bench is an extra bench and does not count at a release, where 91
is still a survivor. Mutants 4, 109 and 30 survive M009 as well.

======  ==========================================  ==========================================================
Number  Mutant                                      Reason
======  ==========================================  ==========================================================
4, 109  ``start`` stuck at 1 in                     The syndrome, prior and shift selects then also load while
        ``start & ~busy_copy`` (data, selects)      the tile is idle. Their readers are clocked only while
                                                    busy, at a start or in a reset, and at a start both
                                                    versions capture the same values. What differs reaches the
                                                    outputs only in a reset, and the plan leaves the outputs
                                                    undefined from a reset to the next ``done``.
91      ``start`` inverted in the idle gate's       The gate then stays open while idle and closes at the
        enable                                      edge that samples a start. While idle, every register
                                                    behind it reloads values that do not change, and the load
                                                    one edge after the start sets all that the decode reads.
30      bit 0 of the stage 0 sum inverted in the    It needs Q(e) = -16 in unit 3. A search of every state of
        lower clamp of unit 3                       one posterior and the messages of its three checks, with
                                                    any message from -5 to +5 at each update and priors 0 to
                                                    15, reaches 18,341 states, and P - old(e) is never below
                                                    -10 in any of them.
======  ==========================================  ==========================================================

The command could not prove 91 and 30 equivalent within its minute, so they count as survivors.

Run reset_hold
--------------

The Mantaro-AED plan (section Tile) states that a reset during a decode abandons it without a ``done``, and
that ``corr``, ``consistent`` and ``weight`` carry no defined value from the reset to the next ``done``. Run
reset_hold judges exactly that rule over 16 resets held for 12 to 856 edges. They are first sampled from 1 to
3456/N + 3 edges after a start, and the tile last sees them from 3456/N - 2 to 3 (3456/N + 3) edges after it:

* ``done`` stays low from the edge after the first one that samples ``rst_n`` low until the first decode after
  the reset ends. A ``done`` at that first edge is allowed only with the model's result of the decode that ends
  there.
* The first decode after each reset ends exactly 3456/N + 3 edges after its start, with the model's result.
* The three outputs are not judged from the reset to that ``done``. They hold from then on until the next one.

The old run required the outputs to hold from two edges after the first edge of the reset. It failed as
finding S4 of the Mantaro-AED design review describes::

    ERROR edge 933: weight changed from 0 to 68 between decodes

The new run passes::

    SUMMARY test reset_hold, 12709 cycles: 16 decodes checked, 0 starts ignored while busy, 16 abandoned
    BENCH PASS

It is back in the default list of ``make tile-bench`` and in the bench's runs. The reset run keeps its stricter
rule that the outputs hold from two edges after the release, which the RTL meets.

Other changes to the bench
--------------------------

The workload run gives the tile's power now. It decodes the workload vectors at the top's peak interval of
3456/N + 8 cycles throughout, and prints ``FIGURE latency_cycles 291``, ``FIGURE decode_interval_cycles 296``
and ``FIGURE check_units 12``. The long idle with the pins moving and the spread starts that the workload run
held before are now run gaps. The bench no longer judges ``scan_out``, because the final netlist drives it from
the scan chains and gate-level simulation now runs this bench. ``make tile-bench`` passes in a scratch folder
with ``TILE_BENCH_DIR`` set, and ``make tile-vectors-check`` finds the committed vectors equal to their
generator's output. Coverage (``--only coverage``, folder ``after2-coverage``) stays at 120 of 120 lines and 28
of 28 branches.

Not run
-------

Gate-level simulation, power, IR drop and the record check need the synthesised and routed tile at N = 12, and
none was run. The tile's power will come from the tile-level workload run from the next whole run on, and the
bench figures will be the tile's own latency of 291 cycles rather than the top's 298. The tile's figures in
``runs/signoff.csv`` then need a run with ``--record``. No run used ``--release``, which needs the layout.
