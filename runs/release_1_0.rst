Release 1.0
===========

Release 1.0 is the RTL frozen at commit f533d24 (``CHECK_UNITS`` = 12). Its tile was built and signed off by one
call of ``make signoff`` from a clean checkout of commit fc64564; its top is not signed off, and the release's
top is the best routed top, P015's layout (flow of commit 19af6dd, the same RTL and tiles).

The one-call run (A001)
-----------------------

A clean clone of fc64564, with ``build/`` a link to an empty folder, ran ``make signoff THREADS=6`` from 01:50
on 26 December. ``scripts/signoff_all.sh`` builds the tile, runs the tile's whole sign-off (``--record``) and
its release bars beside the top's build, then builds the top, writes the hand-off views, and runs the top's
whole sign-off and release bars beside the project's own checks. Step outcomes (``build/signoff_all/*.result``)::

    pass  build-aed_tile (1338 s)
    pass  signoff-aed_tile (847 s)
    pass  release-aed_tile (913 s)
    build-aed_top: stopped in detailed routing (R005), 26 markers after its 32nd iteration, stopped at 06:06

The call was stopped there, 4 h 16 min after it began, so it has no summary and no verdict of its own; by the stage times of earlier
runs, the top's remaining steps would have needed about an hour more (P020 alone took 31 minutes). The tile's
steps took 52 minutes in all (1,338 + 847 + 913 s), its two sign-off runs beside the top's build.

The tile (P018, P019)
---------------------

Its database, netlist, LEF and the three Liberty views have the same MD5 as those of P012's build; the GDS files
differ (not traced; the stream carries dates), and the clean one passes DRC and LVS in both runs. The record
check passes 18 of 18 figures against ``runs/signoff.csv``, which the run's ``--record`` left unchanged.

Whole run, P018 (847 s at ``-j 3``)::

    SIGNOFF PASS aed_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Release bars, P019 (913 s at ``-j 3``)::

    SIGNOFF PASS aed_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed
      survivors 4, 30, 91 and 109: the four that no input at the tile's pins reveals (run M008)

Figures: setup +25.8 ps at SS, hold +10.0 ps at FF, 23,025 cells synthesised, cell area 3,559.6 um2, die
5,838.5 um2, outline ratio 1.017 (limit 1.03), power 6.87 mW, 14,572 timed endpoints.

Both runs say ``N/A lock``: the clean clone lies where no locked limits sit beside it, so the command compared
nothing. ``signoff run --only lock`` on the checkout beside the locked limits, whose ``signoff/`` files are the
same as fc64564's, passes 2 of 2 items at both levels (commit cc28d0e).

The top
-------

A001 synthesised, floorplanned, placed and clocked the top and routed it globally; the global route's reports
equal G006's. Its detailed route (R005, 12 threads) started at 02:40 and was stopped at
06:06 to land, in its 33rd iteration, with 26 markers after the 32nd (``runs/top_n12.rst``: the markers are M3
shorts to VDD and VSS at the grid's M2-to-M7 via stacks in the spine). So A001 has no routed
top, and its top steps after the route did not run: the ECO, the final database, the views, ``make handoff``,
the top's whole run and release bars, and the project's own checks of the call.

The release's top is the best routed top, P015's layout (flow of commit 19af6dd, the RTL of f533d24 and the
tiles of P012's build). Its whole run, P015, ends in SIGNOFF OPEN with 27 passed and the two pending items
below. Its release bars, P020, ran on a clone of cc28d0e whose ``build/`` held P015's final top (synthesis
netlist, database, GDS, netlist, DEF and SPEF), P012's tile build and P012's whole tile run as the tile's
report, at ``-j 6`` in 1,877 s::

    SIGNOFF FAIL aed_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, frozen,
      antenna, rebuilt, faults
    fail slew/func/SS: 50 pins over; worst _18361_/B 0.5072 ns (at most 0.32), _18302_/B1 0.5071 ns
    fail slew/func/TT: 25 pins over; worst _18361_/B 0.462 ns;  slew/func/FF: 22 pins over, 0.4465 ns
    fail clocks slew/func/TT: 63.283 ps (at most 60), s_axi_rdata[2]$_DFFE_PP_/CLK; 2 of 2031 pins over
    PASS  mutants      2 of 2 items passed, 1699 s
    PASS  drc          3 of 3 items passed, 1872 s
    PASS  levels       1 of 1 items passed
    PASS  record       21 of 21 items passed

Nothing else fails at the release bars: the top-level bench's mutants pass as the top's main bench, and the
figures equal P015's within the record check's 2%: setup +11.1 ps at SS, hold +9.9 ps at FF, latency 298 cycles,
decode interval 296, cell area 1,910.7 um2, 86.3 mW, IR drop from the 48 and 44 bumps as sources.

What was skipped or stayed open
-------------------------------

- The top is not signed off: slew (0.507 ns at SS on 50 pins of 13 nets, against 0.32 ns) and clock slew
  (63.3 ps at TT on two aclk register clock pins, against 60 ps) stay in ``signoff/pending`` with their causes.
  The flow's fixes hold at global route (G005, G006) and have not routed (R004, R005).
- A001 did not reach its end, so one ``make signoff`` from a clean checkout has still not built and signed off
  both levels; ``make handoff`` has not run whole at N = 12 (H001 wrote the top's LEF, Liberty and SDC from
  P015 in a scratch folder).
- P020 ran on an assembled build, not a clean one.
- All four runs say ``N/A lock``, since neither checkout lay beside the locked limits; the lock check passes on
  the same ``signoff/`` files beside them.
- DRC ran on the windows that the command draws (170 of 850 at the top, 36 of 64 in the tile), as it does for a
  block of this size.
