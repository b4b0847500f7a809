Coverage and mutant runs of the top-level bench
===============================================

The top-level testbench serves both sign-off levels. For ``aed_top`` it drives the whole design, and for
``aed_tile`` the coverage and mutants of the tile are taken in ``dut.u_tile_0``. Runs C001 to C004 and M004
to M007 were made on commit 5d2c697 with the bench and vector changes below in the working tree.

Coverage
--------

Both levels were already above the bar of 90% of lines and branches before any change. The only points left
out are those of the generated ``aed_layers_pkg``, whose functions are called with constant arguments while the
design elaborates, and the existing exclusion in both configurations covers them. No other exclusion is
needed, because nothing was missed. From the command (``signoff run signoff/aed_top.toml --only coverage``)::

    PASS  coverage     4 of 4 items passed, 373 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted
            note: 28 of 182 points left out, in aed_layers_pkg: generated partition tables, read only by
                  calls with constant arguments while the design elaborates; no input reaches them at run time

=====  ========  =======================  ==================  ====================
Run    Level     Bench                    Lines               Branches
=====  ========  =======================  ==================  ====================
C001   aed_top   before                   292 of 292 (100%)   77 of 77 (100%)
C002   aed_tile  before                   120 of 120 (100%)   28 of 28 (100%)
C003   aed_top   after                    292 of 292 (100%)   77 of 77 (100%)
C004   aed_tile  after                    120 of 120 (100%)   28 of 28 (100%)
=====  ========  =======================  ==================  ====================

C004 also ran the tile-level bench, which the tile's configuration now holds as an extra bench, and the
command gives 100% of lines and branches for the top-level bench alone as well. Line and branch coverage at
100% says little about the data path, since one decode executes every line of a tile. The mutant runs below
are the measure that moved.

Mutants of the top
------------------

Four mutants of the top's draw survived run M003. Each got a test, taken from the specification's behaviour
rather than from the mutant, and two of them are caught by the final bench.

``u_axi_slave.read_enable`` inverted as the condition of the read response code. The response code followed
the address on ``s_axi_araddr`` whenever no handshake completed, so it only showed when the address changed
while a response was owed. The AXI run now holds a B and an R response with the ready low and presents the
next request meanwhile, to an address whose response code differs (OKAY against SLVERR, both ways). The
bench's existing check that a held response does not change then fails.

``u_tile_11.g_unit[8].u_check.absolute`` bit 0 stuck at 0. It changes lane 11's decision in a few decodes, and
its consistency in fewer. The counters were read only at the end of each run, so a wrong consistency flag in
one decode could cancel an opposite one later. Every run that streams vectors now reads the WIN, LANE_FAIL,
DECODES and FAILURES counters over and over while it decodes, so each lane's flag is compared within a decode
or two. That alone does not catch this mutant (see M006).

``u_tile_8.u_finish.u_unshift.rotated[21]`` stuck at 0 and ``u_selector.select[11]`` stuck at 1 on bit 96.
Each bit of each lane's correction reaches the port only through the selector, so a fault on one bit shows
only when that lane wins with the bit set (stuck at 0), or loses with the bit set while the winner's is clear
(a select stuck at 1). The vector generator now counts both kinds of exposure over all sets and adds lines
for the gaps:

* ``shifts.hex`` gains 66 lines. On each, the lane above lane 0 that has shown the fewest bits wins, with a
  weight-12 error drawn from those bits. The lanes below the winner take shifts that decode inconsistently.
* ``ties.hex`` gains 49 lines on which lane 0 wins a tie. The error is half of one Z-check support and half
  of another, and each lane above lane 0 takes the shift that decodes to the other half where that shows a
  bit that it has not yet shown clear at the output.

From the generator::

    shifts: 202 syndromes tried for 66 lines on which a lane wins with new bits
    ties: 52 syndromes tried for 49 lines on which lane 0 wins a tie
    ties: bits of each lane's decision seen clear at the output [57, 144, 144, 144, 144, 144, 144, 144, 144, ...]

Over all sets, every bit of lanes 1 to 11 is now seen set in a losing decision while the output's bit is clear,
and 1,069 of the 1,728 pairs of lane and bit are seen set in a winning correction (62%).

=====  =====================================  =========================  ====================================
Run    Bench                                  General / control          Survivors
=====  =====================================  =========================  ====================================
M003   before (48 lanes lines)                27 of 30 / 19 of 20        the four above
M004   first version, 239 lines in lanes      30 of 30 / 20 of 20        none, but see Run cost
M006   final                                  28 of 30 / 20 of 20        ``rotated[21]`` of lane 8,
                                                                         ``absolute`` bit 0 of lane 11 unit 8
=====  =====================================  =========================  ====================================

From the command for M006 (``signoff run signoff/aed_top.toml --only mutants -j 4``, 608 s)::

    PASS  mutants      2 of 2 items passed, 608 s
            note: survivor 4 (all): rtl/aed_shifter.sv:69: u_tile_8.u_finish.u_unshift.rotated[21] stuck at 0
            note: survivor 6 (all): rtl/aed_check_unit.sv:107: bit 0 of '-difference_q[e]' stuck at 0, in the
                  logic of u_tile_11.g_unit[8].u_check.absolute (Yosys's $neg, pin Y, bit 0 of 5)

The selector's mutant is now caught by the shifts run and the slave's by the AXI run. The other two were caught
in M004 by the lanes run, whose lines then showed every bit of every lane as the winner, and survive in M006,
where the lines were cut to fit the limit described below. Lane 8 wins with bit 21 set in none of the final
lines. The unit's mutant changes only negative differences, and the counter reads do not catch it. In M004 the
longer lanes run caught it, and its log was overwritten by M006. Both stay listed as weaknesses of the bench.

Run cost
--------

Every run of the mutant check is limited to 10 s of processor time (``ulimit -S -t 10`` in the generated run
scripts), and a run that reaches it counts as hung. A first version put all the new lines in the lanes run,
which then took 94,078 cycles and about 16 s. In the tile's mutant run (M005) it was stopped at cycle 72,000
for 12 mutants, among them four that an earlier run had proved equivalent, and each was counted as caught. The
lines were therefore spread over the shifts and ties runs and cut to a fixed number. Showing every bit of every
lane as the winner needs about 150 lines, which do not fit under that limit in one run.

=============  ==========================  ==========================
Run            Cycles before               Cycles after (CPU s)
=============  ==========================  ==========================
axi            5,149                       5,549 (0.5)
shifts         4,288                       30,222 (5.7)
ties           3,512                       22,734 (5.2)
lanes          19,184                      19,198 (3.6)
all twelve     64,610                      110,434 (21)
=============  ==========================  ==========================

The processor times were measured on a scratch build of the same bench with the sign-off options, four runs at
a time. The shifts and ties runs now use about half of the limit.

Mutants of the tile
-------------------

The tile's own draw is taken in ``dut.u_tile_0`` of the same bench. Run P006 caught 25 of 30 and 12 of 20.
By the time of run M007 (``signoff run signoff/aed_tile.toml --only mutants -j 4``, 270 s) the tile's
configuration also held a tile-level bench (``aed_tile_tb``) as an extra bench, so M007 gives both figures::

    PASS  mutants      2 of 2 items passed, 270 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 60.0% by the design's own bench alone, which is what binds at a release

=====  ==========================  ======================  ======================
Run    Benches                     General                 Control
=====  ==========================  ======================  ======================
P006   top-level                   25 of 30                12 of 20
M007   top-level alone             26 of 30                12 of 20
M007   with the tile-level bench   27 of 30                15 of 20
=====  ==========================  ======================  ======================

Four mutants were proved equivalent. The top-level bench now also catches mutant 27 (a select line of lane 0's
unshift), through the new lines of the shifts run. Mutants 5, 96, 99 and 100 are caught only by the tile-level
bench. Of those, mutant 5 (``mismatch[53]`` stuck at 0) can be reached from the top, by a decode whose lane-0
decision fails check 53 of its shifted frame and no other check, and the top-level vectors hold none.

No top-level input reaches any of the eight survivors, for these reasons:

======  ==========================================  ==========================================================
Number  Mutant                                      Why the top cannot show it
======  ==========================================  ==========================================================
4, 109  ``start`` stuck at 1 in                     The syndrome, prior and shift selects also load while the
        ``start & ~busy_copy`` (data and selects)   tile is idle. Their readers are clocked only while busy, at
                                                    start or in reset, and at start both versions capture the
                                                    same values. What differs is loaded into the tile's outputs
                                                    during a reset, and the top reads them only with a done.
91      ``start`` inverted in the idle gate's       The gate stays open while idle and closes at the start
        enable                                      edge, where no register that the decode uses loads.
8       ``running`` held at 1 after the last        The control counts on in the few cycles before the gate
        write-back (also 105 and 106)               closes and at the next start. The load one edge later clears
                                                    the counters, posteriors and messages. The top never starts
                                                    a tile sooner than the interval.
103     ``reset`` stuck at 0 in ``~reset`` of       Only a reset that begins at the last write-back and lasts
        ``finishing``                               one cycle shows it. The top's reset reaches the tiles for
                                                    at least eight cycles.
29      bit 0 of the stage 0 sum inverted in the    It needs Q(e) = -16. A posterior is the prior plus the
        lower clamp of one unit                     messages of its three checks, clamped at plus or minus 15,
                                                    so P(qe) - old(e) is never below -10. No input at either
                                                    level reaches it.
======  ==========================================  ==========================================================

Of the eight, 103 needs a one-cycle reset at the tile's pin, and 4 and 109 need a check of the tile's outputs
right after a reset. Both are for a tile-level bench.

The first version of the vectors gave 29 of 30 and 17 of 20 in M005, but the lanes run was stopped by the
processor-time limit under twelve mutants, four of them proved equivalent in P006, and each stop counted as a
catch. Those figures do not stand.

Not checked
-----------

* Lane 8 wins with bit 21 set in none of the vectors, and 659 of the 1,728 pairs of lane and bit are never
  seen in a winning correction. A stuck-at-0 on any of those bits of a tile's correction path survives.
  Showing all of them needs about 150 more lines, which would have to be spread over several runs to stay
  under the processor-time limit.
* Lane 0 loses only when it decodes inconsistently, and its decisions are then sparse, so 87 of its 144 bits
  are never seen set in a losing decision while the output's bit is clear.
* The processor-time limit of 10 s applies to every run of the mutant check, which suggests that the baseline
  runs were measured as taking no time. The limit was not raised, and no run was made with another limit.
* ``make bench`` passed at both levels (15 of 15 items each, 256 s and 283 s). The reference model's unit
  tests were not run again, since the model did not change. A second run of the final generator into a
  scratch folder gave files identical to the committed ones, which is what ``make vectors-check`` compares.
  The benches ran on vectors whose data lines are those, with an earlier wording of two header comments.
* Before the mutant runs, the four faults were also made by hand in a scratch copy of the RTL and run on the
  changed bench. The copy for lane 11's unit cleared bit 0 for both signs, wider than the mutant, and was
  caught by the ties run through the counter reads, which M006 shows is not enough for the mutant itself.
