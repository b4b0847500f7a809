Closure history of the top
==========================

The steps from release 1.0 to the signed-off top, as the README gave them from run to run (moved here from the
README at commit 4413300, unchanged but for the markup). The last section, on release 1.2 and the runs after it,
comes from the README at commit c41fd6f. The runs are in ``runs.rst`` and ``top_n12.rst``.

Release 1.0
-----------

Release 1.0 (``runs/release_1_0.rst``) is the RTL frozen at commit f533d24 (``CHECK_UNITS`` = 12, tile outline
76.41 um square), with the tile built and signed off from a clean checkout of commit fc64564 and the top as laid
out in run P015 (commit 19af6dd's flow), the best routed top. **The design is not signed off**: the tile is,
and the top is not.

- ``aed_tile`` is signed off. One call of ``make signoff`` on a clean checkout of fc64564 with ``build/`` empty (run
  A001) built it in 22 minutes and ran its whole sign-off (P018) and its release bars (P019): both end in
  SIGNOFF PASS, the outline goal included, with the tile's own bench as its main bench. Its database, netlist and
  views are those of P012's build, byte for byte.
- ``aed_top`` is not signed off. In A001 its detailed route (R005) did not converge: its markers fell to 27 by the 30th iteration and then stayed near that floor; it was stopped at 06:06 to land, in its 33rd iteration, with 26 markers after the 32nd. The markers are
  M3 shorts to VDD and VSS at the grid's M2-to-M7 via stacks in the spine, as in R004, so A001 has no clean
  routed top. Three tries to keep cells away from the stacks (G007 to G009) broke timing at the tree or at global
  route and were not routed (``runs/top_n12.rst``).
- The release's top is therefore the best routed top, P015's layout (flow of commit 19af6dd, same RTL and
  tiles). Its whole run (P015) ends in SIGNOFF OPEN, 27 passed, with two items pending in ``signoff/pending``, and
  its release bars (P020) end in SIGNOFF FAIL on those two items alone (27 passed, mutants and DRC
  included):

  - slew: 50 pins over 0.32 ns at SS, worst 0.507 ns, on 13 nets;
  - clock slew: 63.3 ps at TT against 60 ps on two clock pins of the aclk domain.

- Both have a found cause and a fix in the flow (a last slow-corner slew session with a 30% margin and a wire
  limit, and a buffer for every span of a split clock leaf). At global route they hold: slew repaired, worst
  register clock pin 57.4 ps at SS in G006 against 67.7 ps in P015's flow. They are not judged on routed wires,
  since no layout with them has routed.
- The project's own checks pass on P015's top: flat timing in func and shift at SS and FF (+11.1 ps setup,
  +9.6 ps hold), the scan shift simulation of all twelve chains, the targets check and the grid DRC check.
- The tile's Liberty views are optimistic against flat timing by up to 50.9 ps of setup and 21.7 ps of hold on
  paths through the tile's pins (L001), so flat timing is the top's timing reference.
- ``make handoff`` has not run whole, since it needs a final top from the same build; the top's hand-off LEF,
  Liberty and SDC by mode were written from P015 in a scratch folder and the LEF passed its check (H001).

After release 1.0: a routed top from the current flow
-----------------------------------------------------

Work since release 1.0 (commits d8a2984 to the present; records in ``runs/top_n12.rst``). **The design is still
not signed off**: the top's whole sign-off now ends in SIGNOFF OPEN on one pin's slew alone.

- The M2-to-M7 via stacks of the top's grid are two cuts wide instead of seven (G010), and ``make grid-drc``
  passes on that grid. Its detailed routes (R006, R007, R013) and their repair rounds (R012) kept 31 to 57
  markers at two strap pairs in the spine's west part, beside ``u_tile_2``'s pin edge.
- Cause: the spine's wiring. Routed, the spine carried up to 348 wires across one cut (x = 97 um, R007), where
  it had been sized for 350, and global route needed 16 extra passes to clear overflow. The spine is now sized
  for 400 crossing wires: 17.82 um instead of 15.66 um, a die of 499.77 x 170.64 um (+1.3%), with the bump array
  regenerated (rows 42.66 um apart). Global route then cleared overflow in 7 extra passes (G017), and the
  detailed route reached no marker after its 9th iteration, in 50 minutes on 7 threads (R015). ``make signoff``
  routes the top on 7 threads, as R015 did.
- Taking the grid's stacks out of the tiles' pin exits (G012 to G016, G018 and its route R016) did not help
  and is kept outside the flow (``flow/aed_top/pin_exits.tcl``). In the grid stage it changed the placement
  enough for the tree builder to clone the register file's clock gate while the flow held that gate's clock pin
  off; the tree stage now stops on a clock gate without a clock.
- Timing ECO (E006 to E008): R015's route read -56.4 ps of setup at SS on the AXI read paths (``s_axi_araddr`` to
  ``s_axi_rdata``). A session that stops on ``RSZ-0074`` (no buffer tree from a net's global route) now runs again
  with that net held; the top's sessions repair to a 40 ps margin, since the first session's rerouted nets came
  out 45 to 50 ps below its estimate; and three func sessions at SS follow the shift session. The routed top then
  reads +34.3 ps of setup at SS and +9.2 ps of hold at FF in func mode (+0.06 ps in shift mode), with no router
  violation.
- The top's whole sign-off on that layout (P022, commit 043050a with the pending rows of this commit): **SIGNOFF
  OPEN**, 28 passed (DRC, LVS, IR 1.73%, slack, clocks with 40.3 ps of register clock slew, mutants, gate-level
  simulation, levels and goals among them), open: electrical, one pin at 0.322 ns against 0.32 ns at SS (the
  register file's clock gate, at the end of an unbuffered 165 um clock net from the aclk gate). The clock-slew
  item of release 1.0 is closed; the slew item stands with that one pin. Sizing the aclk gate up in the ECO
  (E009) fixed the slew but left 15 router violations on the clock nets it freed, so it was reverted.
- The tile's whole sign-off in the same build (P021, its GDS streamed again from the same database): SIGNOFF
  PASS, 28 passed, the lock check included. ``make handoff`` ran whole on that build (H002), and its LEF check
  passed. The project's own checks on it pass (C005): flat timing in func and shift at SS and FF (F003: setup
  +34.2 ps, hold +8.6 ps), the four-state reset simulation, the scan shift simulation of the final netlists
  (12 chains), the targets check (hold buffers 7.69% of cell area, under 8%), the model tests, the vector checks
  and the plan's points.

Since P022: the register file's clock gate, and one-call runs on a new machine
------------------------------------------------------------------------------

Records in ``runs/top_n12.rst`` (G019 to G021, R017, A004, A005, A006 and E010). **The design is still not signed off**,
and no top from the current flow has reached sign-off.

- The slew miss of P022 has a fix in the tree stage: an inner clock gate that stands more than 60 um from its
  parent is fed by a chain of clock buffers, and the branches below each gate are balanced again on one global
  route (G019, G020). At global route the register file's gate reads 38.6 ps of slew at its clock pin (279.3 ps
  before) and setup at SS +0.2 ps (G020). It has not been judged on routed wires at sign-off.
- G020's route (R017) ended with 2 markers at the grid's via stacks at the spine's west end, beside the ports'
  hold buffers, and the route repair did not clear them (its first round left 11). The placement now keeps
  cells off the stacks within one strap pitch of each end of the spine. With that, the one-call run A006 routed
  the top with no marker after the 7th iteration (41 minutes on 7 threads) and needed no repair round.
- Each one-call run found a fault in the flow, fixed in the commit after it: the tree builder's clone of the
  register file's gate came without a clock (A005); a failed ECO left a database that the next step took as the
  ECO's result, and five held nets were too few for a session that meets ``RSZ-0074`` (A006). A004 stopped in the
  repair after the tree (``RSZ-0060``, hold buffers at their limit): the loop that balances a gate's branches
  counts 18 ps a delay buffer where one adds about 26 ps at SS, and put buffers on the aclk gate's two branches
  in turn. A loop that counts with the timed delay (G021, branch ``exp/delay-step``) let the same placement's
  repair run through, with 16,047 cells against 15,429 in G020; it is not in the flow, since no route has judged
  it.
- The tile signed off again in both one-call runs that built it to the end (A004 and A006: SIGNOFF PASS in the
  whole run, 27 passed, and in the release run, 28 passed, the lock check included; setup +25.1 and +25.8 ps).
- A006's build went on with a second call of ``make signoff`` at commit e3f5399. Its ECO's first func session
  held nine nets after ``RSZ-0074`` and ended with one router marker after its 10th iteration (544 after its
  first), an M3 short to a VSS via stack of the spine at x = 77.6 um, so the ECO failed and no final top
  was built. The ECO frees only the nets within one M2 pitch of the changed cells and holds every other wire;
  the ECO now frees the nets within 1 um, M3 included (``ECO_FREE_HALO`` in ``flow/flow.mk``). Run by hand with
  the flow's settings on the same route (E010), all five of its sessions routed clean and setup at SS went
  from -97.4 to +21.7 ps in the ECO's own extraction. Its database was moved into A006's build, and a third
  call of ``make signoff`` there built the final top from it (the tile's ECO ran again and changed nothing, and
  its views kept their files and dates), the hand-off views and the tile's whole run (SIGNOFF PASS); it was
  stopped in the tile's release run so that the top's whole run could start, and that run (P023) and the
  top's own checks ran by hand on the build.
- P023: **SIGNOFF FAIL**, 27 passed (setup +22.6 ps at SS, hold +5.8 ps at FF, DRC, LVS, IR, mutants, gate-level
  simulation, levels, goals), failed: clocks, 77.4 ps of register clock slew at TT against 60 ps on 28 pins,
  and electrical only because its pending row no longer had anything to hold: P022's slew miss passes on this
  layout, and the row is removed. The 28 pins hang directly on the tree builder's clone of the register file's
  gate, an ICGx2 with no buffer below it.
- Own checks on P023's layout: flat timing fails by 0.6 ps of hold at FF in shift mode on one endpoint
  (``scan_in[1]`` to ``u_tile_1``'s first scan flop, through the tile pin where its Liberty view is optimistic;
  F004), and passes in func mode (setup +36.9 ps, hold +5.8 ps); the targets check passes (hold buffers 6.37%
  of cell area) and the scan shift simulation passes on all 12 chains.

Since P023: the top signed off
------------------------------

Records in ``runs/top_n12.rst`` (E011, P024, P025, F005, A007, F006, P026, P027). **Both levels pass their whole sign-off
on a layout built in one call from a clean checkout (A007, P026), and both pass their release bars (the tile in
A007, the top in P027 on A007's build)**; the one call itself ended in ``SIGNOFF
ALL: FAIL``, because its top runs ran out of memory, so one ``make signoff`` that passes end to end is still open.

- P023's clock slew miss had two causes in the ECO: its guard ``set_max_transition -clock_path`` flags no pin in
  the installed OpenSTA (none on the whole top even at 10 ps), and clock gates, being on the dont-use list, were
  never sized. The ECO now reads each register clock pin's slew against 72 ps in its func sessions at SS, and sizes
  up the driver of each pin over it; a dont-use cell is taken for an instance of the same pattern, so a clock gate
  becomes a stronger clock gate (commit a77890f).
- Flat timing's shift hold miss at ``u_tile_1``'s scan input (F004) comes from the tile's view, which read hold
  20.7 ps better than flat timing there. The top's flow now times hold at the tiles' clock pins with 33 ps of
  clock uncertainty in place of the SDC's 8 ps, in every stage; sign-off reads the SDC alone (commit a77890f).
- E011, that ECO run by hand with the flow's settings on A006's route: the clone of the register file's gate
  went from ICGx2 to ICGx4, 5 hold buffers went onto the scan input paths, all five sessions routed with no
  marker, and setup at SS went from -97.4 to +16.0 ps in the ECO's extraction. The final stage, corner timing
  and GDS were run by hand with the same commit's scripts.
- P024, the top's whole run on that build: **SIGNOFF PASS, 29 passed** (setup +15.9 ps at SS, hold +5.8 ps at
  FF, worst register clock pin 44.0 ps at TT, DRC, LVS, IR 1.73%, mutants, gate-level simulation, coverage,
  levels and goals). Own checks on it pass: flat timing in func and shift mode at SS and FF (F005: setup
  +30.3 ps, hold +5.8 ps), the targets check (hold buffers 6.38% of cell area) and the scan shift simulation of
  the final netlists.
- P025, the top's release bars on the same build: **SIGNOFF PASS, 30 passed** (mutants, DRC on the drawn
  windows, record 21 of 21).

- A007, one call of ``make signoff THREADS=8`` in a clean clone of a77890f with ``build/`` empty (4 h 39 min): the
  tile built and signed off (whole run SIGNOFF PASS, 27 passed; release bars SIGNOFF PASS, 28 passed); the top
  built to GDS, its detailed route reaching no marker after the 8th iteration (1 h 59 min on 7 threads, the 6th
  iteration about 40 minutes on one thread) and its ECO's five sessions routing clean (setup at SS -94.1 to
  +41.2 ps, the clone gate sized up again). Every own check passed (flat timing F006: setup +40.7 ps, hold
  +5.7 ps; targets, 6.02% hold buffers; scan shift; reset simulation; plan points; vectors; hand-off). The top's
  whole run and release run, side by side with the own checks, ran the 47 GB machine out of memory: the kernel
  killed two of the routing check's OpenROAD sessions and the power bench's build, so both runs ended in
  SIGNOFF FAIL with routing, power and IR in ERROR and the release's record short of ``power_mw``; every item that
  ran passed. ``make signoff`` now runs them one after the other (commit b964ae6), not yet run in one call.
- P026, the top's whole run again on A007's build, alone: **SIGNOFF PASS, 29 passed** (setup +40.7 ps at SS, hold
  +6.2 ps at FF, worst register clock pin 44.9 ps at TT, IR 1.90%).

- P027, the top's release bars on A007's build, alone: **SIGNOFF PASS, 30 passed** (record 21 of 21).

- A008, one call at 4413300 (2 h 39 min): the tile signed off again; the top's ECO stopped on ``DRT-1231`` in its
  second func session, and the call ended in ``SIGNOFF ALL: FAIL``. Fixes 6066e4a (run again with the pin's net
  held) and 83c62ac (keep the last session's database that met timing). E012, the fixed ECO on A008's route by
  hand, and P029 on it: SIGNOFF PASS, 29 passed (setup +25.3 ps).
- A009, one call of ``make signoff THREADS=8`` in a clean clone of 4cf5c31 with ``build/`` empty (3 h 36 min):
  **SIGNOFF ALL: PASS**. Both levels built, signed off by their whole runs (27 and 29 passed) and release bars
  (28 and 30 passed), with every own check passing, flat timing clocking every register (F010). Release 1.2.

Release 1.2 and the runs after it
---------------------------------

- A009, one call of ``make signoff THREADS=8`` in a clean clone of 4cf5c31: ``SIGNOFF ALL: PASS`` in 12,959 s. The
  top's detailed route reached no marker after its 6th iteration (42 min), and the ECO's third session stopped on
  ``DRT-1231`` as in A008 and ran again with the pin's net held (6066e4a), routing clean in 43 min. The layout
  equals E012's (P029) to the picosecond. The five worst setup paths of each level at SS and the worst hold
  paths at FF are in ``top_n12.rst``.
- Flat timing leaves the test controls free in shift mode and fails on any register without a clock (branch
  ``exp/flat-shift-free``, merged at 4cf5c31). In A009 (F010) every register is clocked in all four sessions,
  and shift-mode hold at FF reads +7.8 ps. Commit 945c7d9 gave its self-test a case with the controls held in
  func mode, which fails on 41,320 registers without a clock.
- T001 (branch ``exp/tile-shift-free``, not merged) builds the tile with the same switch in its SDC, so that the
  tile ECO's shift session clocks every register. On the tile its worst hold at FF moves from +10.6 to +10.2 ps,
  and the session still changes nothing.
- The integration notes give A009's figures since commit 204472f (I002: pin map and bumps unchanged; clk
  insertion 500 ps SS, 317 ps FF; aclk 580 / 368 ps), and the tile's views against flat timing on A009's layout
  since commit 0fc05e3 (L003: the views optimistic by up to 40.33 ps of setup and 21.44 ps of hold, the latter
  within the flow's 25 ps margin).
