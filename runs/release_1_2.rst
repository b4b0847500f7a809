Release 1.2
===========

Release 1.2 is the first release built and signed off at both levels in one call. It is the RTL frozen at commit
f533d24 (``CHECK_UNITS`` = 12, unchanged since release 1.0) built by the flow of commit 4cf5c31, in one call of
``make signoff THREADS=8`` from a clean clone with ``build/`` empty (run A009, 3 h 36 min), which also ran both
levels' whole runs and release bars, the hand-off views and the project's own checks. Nothing was run by hand
between its steps. The records are in ``top_n12.rst`` (A009, F010); the hand-off views are those of A009's ``make
handoff``.

Verdict lines of the call::

    aed_tile, whole run:     SIGNOFF PASS aed_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    aed_tile, release bars:  SIGNOFF PASS aed_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    aed_top, whole run:      SIGNOFF PASS aed_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    aed_top, release bars:   SIGNOFF PASS aed_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF ALL: PASS

Figures (``runs/signoff.csv``, both levels from A009): setup +25.8 ps (tile) and +25.3 ps (top) at SS, hold
+10.0 ps and +10.4 ps at FF, outline ratio 1.0169, power 6.87 mW a tile and 86.3 mW in all at TT, IR drop 0.27% in
a tile and 1.83% in the top, worst register clock pin 56.0 ps (tile) and 47.8 ps (top) at TT, latency 298 cycles,
decode interval 296 cycles. The own checks of the call pass: flat timing with every register clocked (F010),
targets at both levels, scan shift of the final netlists at both levels, the four-state reset simulation, the
plan's points, the model tests and vector checks, and ``make handoff`` with its LEF check.

By hand on A009's build after the call: ``make shift-hold`` (Q002, PASS), ``make integration-figures`` (I002,
PASS) and ``make liberty-vs-flat`` (L003, PASS). The integration notes give I002's clock figures for this layout.

Against release 1.1 (A007's layout), the top's setup slack at SS is smaller (+25.3 against +40.7 ps; the ECO's
margin sessions reached +25.3 ps on this route) and its hold larger (+10.4 against +6.2 ps); it has 248 more hold
buffers (1,866 against 1,618, 6.91% of cell area against 6.02%).

Open or not run:

* The tile's flow still holds the test controls in its ECO's shift session (branch ``exp/tile-shift-free``, T001:
  no change to that session's outcome on this tile); ``make shift-hold`` stands in.
* The known weaknesses of the verification (``weaknesses.rst``, one line each in the README) stand.
