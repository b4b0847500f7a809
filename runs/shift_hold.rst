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

Flat timing's change was merged at commit 4cf5c31 and runs in ``make signoff`` from run A009 on (F007,
``flat_timing.rst``). The tile's flow still holds the controls in its shift-mode ECO session: the ECO sets
``free_test_controls``, but the tile's SDC has no switch that reads it. ``make shift-hold`` stands in for that
session; it is not part of ``make signoff`` and is run by hand.

T001: the tile's SDC with the switch (branch exp/tile-shift-free)
-----------------------------------------------------------------

Branch ``exp/tile-shift-free`` (commit 6856e7a) gives the tile's SDC the top's switch: in shift mode the controls
are held only when ``free_test_controls`` is not set. Sign-off does not set it and reads the SDC as before.
T001 built the tile to GDS with it (``make final-aed_tile views-aed_tile``, 8 threads for place, route and the
checks, a clone of commit 945c7d9 with the branch's change) beside A009, which built the same tile without it.
The ECO's shift session (``shift:ss_ff``), in its own extraction::

    run    controls in the session  shift SS setup / hold ps  shift FF setup / hold ps  hold repair
    A009   held                     +6627.4 / +33.0           +6771.3 / +10.6           none needed
    T001   free                     +6631.9 / +30.2           +6777.4 / +10.2           none needed

With the controls free, the session times the registers behind the tile's gates as well, and its worst hold at
FF moves from +10.6 to +10.2 ps, with no violation, so the session changes nothing in either run. The two
builds are not the same layout before the ECO: placement's wire length differs by 1.7 um (108,602.8 against
108,601.1 um), although the change reaches only shift-mode sessions; the cause was not traced
(builds of one commit also differ between calls). The branch is not merged, since it rebuilds the tile and so
the top, and run A009 of ``make signoff`` was in progress at the commit before it. It goes in with the next
one-call run; until then this tile's shift hold has the +9.9 ps of Q001 and the sign-off figures.

Q002: A009's layout
-------------------

``make shift-hold`` on A009's build (commit 4cf5c31), by hand after the call::

    level     controls  corner  clocked  unclocked SI timed  SI fail  SI hold ps  hold ps
    aed_tile  held      ff          197       3364        -        -           -        -
    aed_tile  free      ff         3561          0     3561        0        10.0      9.4
    aed_tile  free      ss         3561          0     3561        0        30.4     30.4
    aed_top   held      ff         1048        995        -        -           -        -
    aed_top   free      ff         2043          0     2010        0        10.4     10.4
    aed_top   free      ss         2043          0     2010        0        31.1     31.1
    SHIFT HOLD PASS

No scan input fails at either level. The call's own flat timing (F010) now clocks every register in its shift
sessions as well, and reads +7.8 ps of shift-mode hold at FF through the tiles.
