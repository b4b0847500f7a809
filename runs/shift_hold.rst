Shift-mode hold with every register clocked (Q001)
===================================================

Finding
-------

While the clock figures of the integration notes were measured (I001), the shift-mode sessions found no clock
arrival at the AXI4-Lite registers. In shift mode the project's SDC holds ``test_mode`` and ``scan_en`` at 1
with ``set_case_analysis``, and OpenSTA then passes no clock through a clock gate: on A007's final top at SS
the four ICG cells read a ``GCLK`` arrival of -INF, the aclk gate's with 310.6 ps at its ``CLK`` pin. Every
register behind a gate is then unclocked, and its scan input has no hold check. Sign-off's shift mode and flat
timing's shift sessions read the same SDC, so they time only part of each scan chain.

The flow's shift-mode sessions at the top (``flow/common/mode_timing.tcl``, ``repair_mode.tcl`` and the ECO)
set the SDC's ``free_test_controls``, which leaves both controls free, so the top's gated registers were timed
and repaired there. The tile's SDC has no such switch, so its shift-mode sessions leave the gated registers out
too; the tile's hold repair runs in flow mode, whose SDC leaves both controls free.

Run
---

``make shift-hold`` (``scripts/shift_hold.sh`` and ``scripts/shift_hold.tcl``, commit 355d240) times the final
databases of both levels with the clocks passing the gates: the top in shift mode with the controls free, with
the tile's Liberty view, and the tile in flow mode (both controls free; hold does not depend on the period). A
session with the controls held, as sign-off reads them, counts the registers left without a clock. The run
fails on a missing input, an unread timer line, a register or scan input left untimed and any hold violation;
``make shift-hold-selftest`` shows it failing on a build folder without the tile's parasitics.

Q001, on A007's build (commit a77890f), 37 s::

    level     controls  corner  clocked  unclocked SI timed  SI fail  SI hold ps  hold ps
    aed_tile  held      ff          197       3364        -        -           -        -
    aed_tile  free      ff         3561          0     3561        0        10.3      9.9
    aed_tile  free      ss         3561          0     3561        0        30.2     30.2
    aed_top   held      ff         1048        995        -        -           -        -
    aed_top   free      ff         2043          0     2010        0         6.2      6.2
    aed_top   free      ss         2043          0     2010        0        26.4     26.4
    SHIFT HOLD PASS

With the controls held, sign-off's shift mode clocks 197 of the tile's 3,561 registers and 1,048 of the top's
2,043. With them free, every register is clocked, every scan input has a hold check, and none fails: the
tightest scan input is +10.3 ps at FF in the tile (``u_input.g_data[0].busy_copy``) and +6.2 ps at the top
(``cor_bits[10]``). The top's 33 registers without a scan input are the reset synchronizers and the aclk
enable, which the chains leave out.

Open
----

The SDC's shift mode should let the clocks pass the gates at both levels, so that sign-off's shift mode and flat
timing time every scan input. That changes the constraints that every stage reads, so it needs a full rebuild
and was not made in this stop. Until then ``make shift-hold`` stands in for shift-mode hold on the gated
registers; it is not part of ``make signoff``, and it is run by hand.
