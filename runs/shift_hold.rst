Shift-mode hold with every register clocked (Q001)
===================================================

Finding
-------

While the clock figures of the integration notes were measured (I001), the shift-mode sessions found no clock
arrival at the AXI4-Lite registers. In shift mode the project's SDC holds ``test_mode`` and ``scan_en`` at 1
with ``set_case_analysis``. The kit's Liberty gives each clock gate's ``CLK`` to ``GCLK`` arc the condition
``when : "(ENA) + (!ENA * SE)"``, and OpenSTA and OpenROAD, reading those files, then pass no clock through a
gate whose test enable is held: on A007's final top at SS the four ICG cells read a ``GCLK`` arrival of -INF, the
aclk gate's with 310.6 ps at its ``CLK`` pin, and the tile's four gates read the same in sessions of OpenSTA and
of OpenROAD (the latter on the tile's final database). Every register behind a gate is then unclocked, and its
scan input has no hold check.

Sign-off is not affected: the Liberty copies that it reads have no ``when`` condition on those arcs, and its
shift-mode hold report of A007's tile at FF runs through ``u_ring_gate.u_icg/GCLK``. The project's own sessions
are: flat timing's shift sessions read the SDC with both controls held, and the tile flow's shift-mode sessions
(repair after the tree and the ECO's shift session) too, since the tile's SDC has no switch to free them. The
top's flow sets the SDC's ``free_test_controls`` in its shift-mode sessions, so the top's gated registers were
timed and repaired there, and the tile's hold repair in flow mode, whose SDC leaves both controls free, sees
every register of the tile.

Run
---

``make shift-hold`` (``scripts/shift_hold.sh`` and ``scripts/shift_hold.tcl``, commit 355d240) times the final
databases of both levels with the clocks passing the gates: the top in shift mode with the controls free, with
the tile's Liberty view, and the tile in flow mode (both controls free; hold does not depend on the period). A
session with the controls held, as flat timing reads them, counts the registers left without a clock. The run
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

With the controls held, a session on the kit's Liberty clocks 197 of the tile's 3,561 registers and 1,048 of
the top's 2,043. With them free, every register is clocked, every scan input has a hold check, and none fails: the
tightest scan input is +10.3 ps at FF in the tile (``u_input.g_data[0].busy_copy``) and +6.2 ps at the top
(``cor_bits[10]``). The top's 33 registers without a scan input are the reset synchronizers and the aclk
enable, which the chains leave out.

Open
----

Flat timing's shift sessions and the tile flow's shift-mode sessions should leave the test controls free, as
the top's flow does, so that they time every scan input. Flat timing is one of ``make signoff``'s own checks and
the tile's flow stamps its SDC, so the change waits for the next one-call run. Until then ``make shift-hold``
stands in for them; it is not part of ``make signoff`` and is run by hand. Flat timing's change is ready on
branch ``exp/flat-shift-free`` (F007, ``flat_timing.rst``).
