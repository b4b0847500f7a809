Release 1.1
===========

Release 1.1 is the first release with both levels signed off. It is the RTL frozen at commit f533d24
(``CHECK_UNITS`` = 12, unchanged since release 1.0) built by the flow of commit a77890f, in one call of ``make
signoff THREADS=8`` from a clean clone with ``build/`` empty (run A007, 4 h 39 min), with the top's whole run and
release bars run by hand on that call's build (P026, P027), nothing rebuilt. The records are in ``top_n12.rst``
(A007, F006, P026, P027); the hand-off views are those of A007's ``make handoff``.

Verdict lines::

    aed_tile, whole run (A007):     SIGNOFF PASS aed_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    aed_tile, release bars (A007):  SIGNOFF PASS aed_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    aed_top, whole run (P026):      SIGNOFF PASS aed_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    aed_top, release bars (P027):   SIGNOFF PASS aed_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures (``runs/signoff.csv``: the tile's from A007, the top's from P026): setup +25.1 ps (tile) and +40.7 ps
(top) at SS, hold +10.2 ps and +6.2 ps at FF, outline ratio 1.0169, power 6.87 mW a tile and 86.4 mW in all at
TT, IR drop 0.27% in a tile and 1.90% in the top, latency 298 cycles, decode interval 296 cycles. The own checks
of the call pass: flat timing (F006), targets at both levels, scan shift of the final netlists at both levels, the
four-state reset simulation, the plan's points, the model tests and vector checks, and ``make handoff`` with its
LEF check.

Wall time: A007 16,767 s in one call; P026 1,627 s and P027 1,373 s after it.

Skipped or open:

* The call's own top runs ended in ERROR for lack of memory (two routing-check sessions and the power bench's
  build killed); P026 and P027 were run by hand afterwards. ``make signoff`` runs them in series since commit
  b964ae6, and no later one-call run has passed end to end (A008 stopped in the ECO; fixes 6066e4a and 83c62ac).
* Flat timing's shift sessions time only the registers that no clock gate feeds (Q001); ``make shift-hold`` and
  flat timing with the controls free (F007) cover the rest on A007's layout, by hand.
* The known weaknesses of the verification listed in the README stand.
