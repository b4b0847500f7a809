# Mantaro-AED

Mantaro-AED is a twelve-lane automorphism-ensemble decoder for the X-type syndrome of the gross [[144,12,12]]
code. Each of twelve tiles (`aed_tile`) runs twelve iterations of layered normalized min-sum under its own cyclic
shift of the 12x6 qubit torus, and the top (`aed_top`) returns the lowest-weight consistent correction. It is a
hard block on ASAP7 at 1,060 MHz with no SRAM. The specification is `doc/plan.rst`, and the ports and registers
are in `doc/interface.rst`.

![aed_top routed: twelve tiles around the spine](doc/images/aed_top_routed.png)

*`aed_top` routed and filled at N = 12 on the current flow (A006's build with E010's ECO, sign-off run P023; P024's layout differs from it by E011's 89 changed cells and draws the same picture at this size), with the tiles in R0 below the spine and MX above it.*

Targets of the specification against measured results, each with the run that measured it (`runs/runs.rst`). The
top's figures come from A007, one call of `make signoff` from a clean checkout of commit a77890f (its own checks:
flat timing F006, targets, scan shift), with the top's whole run P026 run again by hand on that build after the
call's own top runs were killed for lack of memory, and its release bars P027, also run by hand (P025 passed them
on the assembled layout of P024, A006's route with E011's ECO). Earlier layouts are named where a row gives them (E008: P022, F003; E010: P023,
F004); release 1.0's top (P015) is in `runs/release_1_0.rst`:

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 943 ps at SS with OCV, 30 ps setup uncertainty | tile +25.1 ps; top +40.7 ps (P024's layout +15.9 ps); flat +40.7 ps | A007, P026, F006 | met |
| Hold at FF, 8 ps uncertainty | tile +10.2 ps; top +6.2 ps; flat +5.7 ps in func and +6.2 ps in shift mode (-0.6 ps in shift mode on P023's layout, F004) | A007, P026, F006 | met |
| Slew at most 0.32 ns at SS | tile met; top met (0.322 ns on one pin in P022; release 1.0: 0.507 ns on 50 pins) | A007, P026 | met |
| Clock slew at most 60 ps at TT | tile met; top 44.9 ps at the worst register clock pin (77.4 ps on 28 pins in P023 before the ECO sized their clock gate up; release 1.0: 63.3 ps) | A007, P026 | met |
| DRC, LVS, IR, mutants, coverage, release bars | tile: whole run and release bars pass; top: whole run (SIGNOFF PASS, 29 passed) and release bars (SIGNOFF PASS, 30 passed) pass on A007's layout, run by hand after the call | A007, P026, P027 | met, with the one-call run open |
| AXI4-Lite clock 1,886 ps, divided from clk | timed as a generated clock; its paths meet setup and hold in func mode | P022 | met |
| Scan shift at 100 MHz | setup +6.63 ns (tile); top shift mode +465.9 ps at worst (rst_n recovery); all 12 top chains (3,728 and 3,729 stages) shift in the final netlists | P012, P022, C005 | met |
| Port budgets (425, 470, 755 ps) | in the SDC; met at both levels | P012, P022 | met |
| Tile utilization 62% | 62.34% routed, die 1.017 times the cell area at 62% (limit 1.03) | P012, P018 | met |
| Channels at most 10 um | 8.262 um, no cell in a channel | C005 (`make check-targets-aed_top`) | met |
| Routing layers: tile M1-M5, top M1-M7 | both pass the routing check | P012, P022 | met |
| Static IR drop 3% (0.5% tile, 2.5% top) | tile 0.27% from its pins; top 1.90% on VDD from bumps at most 43.2 um apart (1.73% in P024); 2.17% in all | P012, P026 | met |
| SLVT at most 28% of cells | 0% at both levels | P012, C005 | met |
| Hold buffers under 8% of cell area | tile 1.87%; top 6.02% (1,618 buffers) | A007's targets checks | met |
| Latency at most 3456/N + 12 = 300 cycles, the same every decode | 298 in every run of the top-level bench | B002, P022 | met |
| Decode interval 3456/N + 8 = 296 cycles | 296 | B002, P022 | met |
| Register fanout at most 24 sink pins in a tile | 24 (23 data pins and one scan input) | P012, `make check-targets-aed_tile` | met |
| Size: tile about 25,000 cells, top 16,000; about 316,000 in all | tile 23,025 synthesised, 24,345 placed; top 14,533 placed (sign-off's 15,321 less 788 taps); 306,673 placed in all, taps not counted | S004, P012, P022 | estimate |

The locked limits plan 50,000 cells for the tile and 32,000 for the top, twice the specification's estimates, so
the sign-off's size check allows more than the specification expects; the project compares its cell counts
with 25,000 and 16,000.

Status (commit a77890f's flow): both levels pass their whole sign-off, SIGNOFF PASS at `aed_tile` (A007) and at
`aed_top` (P026, on A007's build, run by hand after the call), and their release bars (tile A007, top P027 on
the same build, by hand). Open: one `make signoff` that passes end to end, since A007's own top runs ran out of memory
(section "Since P023"). Release 1.0 below is unchanged.

## Release 1.0

Release 1.0 (`runs/release_1_0.rst`) is the RTL frozen at commit f533d24 (`CHECK_UNITS` = 12, tile outline
76.41 um square), with the tile built and signed off from a clean checkout of commit fc64564 and the top as laid
out in run P015 (commit 19af6dd's flow), the best routed top. **The design is not signed off**: the tile is,
and the top is not.

- `aed_tile` is signed off. One call of `make signoff` on a clean checkout of fc64564 with `build/` empty (run
  A001) built it in 22 minutes and ran its whole sign-off (P018) and its release bars (P019): both end in
  SIGNOFF PASS, the outline goal included, with the tile's own bench as its main bench. Its database, netlist and
  views are those of P012's build, byte for byte.
- `aed_top` is not signed off. In A001 its detailed route (R005) did not converge: its markers fell to 27 by the 30th iteration and then stayed near that floor; it was stopped at 06:06 to land, in its 33rd iteration, with 26 markers after the 32nd. The markers are
  M3 shorts to VDD and VSS at the grid's M2-to-M7 via stacks in the spine, as in R004, so A001 has no clean
  routed top. Three tries to keep cells away from the stacks (G007 to G009) broke timing at the tree or at global
  route and were not routed (`runs/top_n12.rst`).
- The release's top is therefore the best routed top, P015's layout (flow of commit 19af6dd, same RTL and
  tiles). Its whole run (P015) ends in SIGNOFF OPEN, 27 passed, with two items pending in `signoff/pending`, and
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
- `make handoff` has not run whole, since it needs a final top from the same build; the top's hand-off LEF,
  Liberty and SDC by mode were written from P015 in a scratch folder and the LEF passed its check (H001).

## After release 1.0: a routed top from the current flow

Work since release 1.0 (commits d8a2984 to the present; records in `runs/top_n12.rst`). **The design is still
not signed off**: the top's whole sign-off now ends in SIGNOFF OPEN on one pin's slew alone.

- The M2-to-M7 via stacks of the top's grid are two cuts wide instead of seven (G010), and `make grid-drc`
  passes on that grid. Its detailed routes (R006, R007, R013) and their repair rounds (R012) kept 31 to 57
  markers at two strap pairs in the spine's west part, beside `u_tile_2`'s pin edge.
- Cause: the spine's wiring. Routed, the spine carried up to 348 wires across one cut (x = 97 um, R007), where
  it had been sized for 350, and global route needed 16 extra passes to clear overflow. The spine is now sized
  for 400 crossing wires: 17.82 um instead of 15.66 um, a die of 499.77 x 170.64 um (+1.3%), with the bump array
  regenerated (rows 42.66 um apart). Global route then cleared overflow in 7 extra passes (G017), and the
  detailed route reached no marker after its 9th iteration, in 50 minutes on 7 threads (R015). `make signoff`
  routes the top on 7 threads, as R015 did.
- Taking the grid's stacks out of the tiles' pin exits (G012 to G016, G018 and its route R016) did not help
  and is kept outside the flow (`flow/aed_top/pin_exits.tcl`). In the grid stage it changed the placement
  enough for the tree builder to clone the register file's clock gate while the flow held that gate's clock pin
  off; the tree stage now stops on a clock gate without a clock.
- Timing ECO (E006 to E008): R015's route read -56.4 ps of setup at SS on the AXI read paths (`s_axi_araddr` to
  `s_axi_rdata`). A session that stops on `RSZ-0074` (no buffer tree from a net's global route) now runs again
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
  PASS, 28 passed, the lock check included. `make handoff` ran whole on that build (H002), and its LEF check
  passed. The project's own checks on it pass (C005): flat timing in func and shift at SS and FF (F003: setup
  +34.2 ps, hold +8.6 ps), the four-state reset simulation, the scan shift simulation of the final netlists
  (12 chains), the targets check (hold buffers 7.69% of cell area, under 8%), the model tests, the vector checks
  and the plan's points.

## Since P022: the register file's clock gate, and one-call runs on a new machine

Records in `runs/top_n12.rst` (G019 to G021, R017, A004, A005, A006 and E010). **The design is still not signed off**,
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
  ECO's result, and five held nets were too few for a session that meets `RSZ-0074` (A006). A004 stopped in the
  repair after the tree (`RSZ-0060`, hold buffers at their limit): the loop that balances a gate's branches
  counts 18 ps a delay buffer where one adds about 26 ps at SS, and put buffers on the aclk gate's two branches
  in turn. A loop that counts with the timed delay (G021, branch `exp/delay-step`) let the same placement's
  repair run through, with 16,047 cells against 15,429 in G020; it is not in the flow, since no route has judged
  it.
- The tile signed off again in both one-call runs that built it to the end (A004 and A006: SIGNOFF PASS in the
  whole run, 27 passed, and in the release run, 28 passed, the lock check included; setup +25.1 and +25.8 ps).
- A006's build went on with a second call of `make signoff` at commit e3f5399. Its ECO's first func session
  held nine nets after `RSZ-0074` and ended with one router marker after its 10th iteration (544 after its
  first), an M3 short to a VSS via stack of the spine at x = 77.6 um, so the ECO failed and no final top
  was built. The ECO frees only the nets within one M2 pitch of the changed cells and holds every other wire;
  the ECO now frees the nets within 1 um, M3 included (`ECO_FREE_HALO` in `flow/flow.mk`). Run by hand with
  the flow's settings on the same route (E010), all five of its sessions routed clean and setup at SS went
  from -97.4 to +21.7 ps in the ECO's own extraction. Its database was moved into A006's build, and a third
  call of `make signoff` there built the final top from it (the tile's ECO ran again and changed nothing, and
  its views kept their files and dates), the hand-off views and the tile's whole run (SIGNOFF PASS); it was
  stopped in the tile's release run so that the top's whole run could start, and that run (P023) and the
  top's own checks ran by hand on the build.
- P023: **SIGNOFF FAIL**, 27 passed (setup +22.6 ps at SS, hold +5.8 ps at FF, DRC, LVS, IR, mutants, gate-level
  simulation, levels, goals), failed: clocks, 77.4 ps of register clock slew at TT against 60 ps on 28 pins,
  and electrical only because its pending row no longer had anything to hold: P022's slew miss passes on this
  layout, and the row is removed. The 28 pins hang directly on the tree builder's clone of the register file's
  gate, an ICGx2 with no buffer below it.
- Own checks on P023's layout: flat timing fails by 0.6 ps of hold at FF in shift mode on one endpoint
  (`scan_in[1]` to `u_tile_1`'s first scan flop, through the tile pin where its Liberty view is optimistic;
  F004), and passes in func mode (setup +36.9 ps, hold +5.8 ps); the targets check passes (hold buffers 6.37%
  of cell area) and the scan shift simulation passes on all 12 chains.

## Since P023: the top signed off

Records in `runs/top_n12.rst` (E011, P024, P025, F005, A007, F006, P026, P027). **Both levels pass their whole sign-off
on a layout built in one call from a clean checkout (A007, P026), and both pass their release bars (the tile in
A007, the top in P027 on A007's build)**; the one call itself ended in `SIGNOFF
ALL: FAIL`, because its top runs ran out of memory, so one `make signoff` that passes end to end is still open.

- P023's clock slew miss had two causes in the ECO: its guard `set_max_transition -clock_path` flags no pin in
  the installed OpenSTA (none on the whole top even at 10 ps), and clock gates, being on the dont-use list, were
  never sized. The ECO now reads each register clock pin's slew against 72 ps in its func sessions at SS, and sizes
  up the driver of each pin over it; a dont-use cell is taken for an instance of the same pattern, so a clock gate
  becomes a stronger clock gate (commit a77890f).
- Flat timing's shift hold miss at `u_tile_1`'s scan input (F004) comes from the tile's view, which read hold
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

- A007, one call of `make signoff THREADS=8` in a clean clone of a77890f with `build/` empty (4 h 39 min): the
  tile built and signed off (whole run SIGNOFF PASS, 27 passed; release bars SIGNOFF PASS, 28 passed); the top
  built to GDS, its detailed route reaching no marker after the 8th iteration (1 h 59 min on 7 threads, the 6th
  iteration about 40 minutes on one thread) and its ECO's five sessions routing clean (setup at SS -94.1 to
  +41.2 ps, the clone gate sized up again). Every own check passed (flat timing F006: setup +40.7 ps, hold
  +5.7 ps; targets, 6.02% hold buffers; scan shift; reset simulation; plan points; vectors; hand-off). The top's
  whole run and release run, side by side with the own checks, ran the 47 GB machine out of memory: the kernel
  killed two of the routing check's OpenROAD sessions and the power bench's build, so both runs ended in
  SIGNOFF FAIL with routing, power and IR in ERROR and the release's record short of `power_mw`; every item that
  ran passed. `make signoff` now runs them one after the other (commit b964ae6), not yet run in one call.
- P026, the top's whole run again on A007's build, alone: **SIGNOFF PASS, 29 passed** (setup +40.7 ps at SS, hold
  +6.2 ps at FF, worst register clock pin 44.9 ps at TT, IR 1.90%).

- P027, the top's release bars on A007's build, alone: **SIGNOFF PASS, 30 passed** (record 21 of 21).

Open: one `make signoff` that passes end to end (the fixed script of b964ae6 has not run in one call), and the aclk gate's registers, which end 170 ps after the register target on some placements
(A004, G021). The end-stack blockages and the ECO's 1 um window are each judged on one route (A006, E010 and
E011).

The figures come from the runs in `runs/runs.rst`, whose table names the commit of each run: both levels' from
A007 (one call at commit a77890f), P026 and P027 (the top's whole run and release bars on that build), P025
(the top's release bars on P024's layout: A006's route at b6e89a7, E011's ECO and the final stage at a77890f, by hand), the tile's older
rows from A001 (fc64564), P012 and P021, and, where the table says so, from P022 (layout E008) and P023. Later
commits change `scripts/signoff_all.sh` (the order of the top's sign-off runs), records and this README only. The
layouts were built with `FLOW_THREADS=8`, the top's global and detailed route and ECO with `ROUTE_THREADS=7`, as
`make signoff` now does by default. The tile's placement
with cells coloured by unit is `doc/images/aed_tile_units.png` (P012, `make picture-units-aed_tile`).

CI (`make ci`, `.ci/run`, empty `HOME`) runs the sign-off bench, coverage and the mutants side by side. A dry
run on a clean clone of commit 9dd608a with `.ci/run`'s default `THREADS=8`, on an otherwise idle machine,
passed in 812 s (13.5 minutes), within the specification's 20-minute aim: the bad inputs 84 s, the bench,
coverage and mutants together 410 s (408 to 410 s each), the flow and early sign-off steps 318 s. With
`THREADS=3` while a detailed route shared the machine it took 1,295 s (cc28d0e), and 1,848 s before the three
runs went side by side (fc64564), and 1,650 s on 9d38f22 (`FLOW_THREADS` in place; the bench 800 s, coverage
634 s and mutants 1,005 s side by side, beside two detailed routes of 12 threads). On 1bb7d64 with `.ci/run`'s
default `THREADS=8`, while a placement of 8 threads shared the machine for part of it, CI passed in 1,059 s
(bench, coverage and mutants 515 s together). On 7ae8a8c with `THREADS=3` beside the top's sign-off it passed
in 1,431 s, and on 2fef69f (the commit before this README's last edit) with the default `THREADS=8` on an idle
machine in 918 s, both with an empty `HOME`. On 03ba04f (this README's figures but one edit) with the default
`THREADS=8` and nothing else running it passed in 1,369 s; why it took longer than on 2fef69f was not traced. On a77890f with `THREADS=4`, beside the top's detailed route, it passed in 1,418 s. `make ci` prints the time of every step.

Known weaknesses of the verification:

- Four mutants of the tile's draw survive the tile's own bench, and no input at the tile's pins can reveal them
  (run M008, `runs/tile_mutants_release.rst`). The top-level bench catches every mutant of the top's draw at
  N = 12 (P014).
- The tile bench's `reset` run treats a one-cycle reset of the tile as legal, since the plan gives the tile's
  `rst_n` no minimum length.
- The scan shift simulation runs without delays, so it cannot see a lockup latch's phase; the chain check
  covers the latch's place and clock.
- The timing ECO's wire check allows the nets whose M1 or M2 wires cross a new or resized cell to be routed
  again; on the top's ECO 7 of 32 such nets have new wires.
- The tile's Liberty views take their checks with a sharp input edge and carry one arrival for both checks; they
  are optimistic against flat timing by up to 50.9 ps of setup and 21.7 ps of hold (L001). Writing them without
  the output load or without derates left them byte for byte the same.
- `make signoff` ran in one call from a clean checkout six times (A001, A002, A004 to A007). A007 reached the
  end with every build and own check passing, and its top sign-off runs ended in ERROR for lack of memory; the
  others stopped earlier: the top's detailed route did not converge (A001) or would have met the same slow
  iteration (A002), the repair after the tree ran out of hold buffers (A004), the tree stage stopped on a clone
  of a clock gate (A005), and the ECO stopped on `RSZ-0074` (A006). The top's whole run that passes on A007's
  layout (P026) and its release bars (P027) were run by hand after the call.
- The top's detailed route has iterations that run on one thread for a long time (40 minutes in A007's 6th); the
  cause was not traced, and the route took 1 h 59 min against A006's 41 minutes.
- The tree builder clones the register file's gate in every recent build and hangs 28 registers on the clone
  without a buffer; the ECO then sizes the clone up. The tree stage itself does not buffer below a clone.
- Hold at FF on the top is +5.8 ps at sign-off (P024) and in flat timing (F005), in func and shift mode.
- The ECO judges register clock slew at SS against 72 ps as a stand-in for sign-off's 60 ps at TT (112.5 ps at
  SS stood for 77.4 ps at TT on P023's clone); the ECO does not time the TT corner.
- The tiles' hold margin at the top (25 ps over the SDC's uncertainty) rests on the view's error measured in
  L001 (up to 21.7 ps) and F004 (20.7 ps); a pin whose view errs by more would be seen only by flat timing.
- The route repair's rounds have not been seen to reach zero markers (R012), and a round's first check reads
  more markers than the route reported on the same database (385 against 57, R010); the cause was not traced.
- The top's release bars (P020) ran on an assembled build, P015's final top with P012's tile build, not on a
  clean one.
- A001's sign-off runs say `N/A lock`, since its clean clone had no locked limits beside it; in A004 and A006
  the lock check passed in the clone.
- Builds of one commit are not the same to the byte between calls: the tile's setup slack read +25.1 ps in A004
  and +25.8 ps in A006, at the same thread counts, with other runs beside each; the cause was not traced.
- The ECO's sessions stop on `RSZ-0074` (no buffer tree from a net's global route) and run again with that net
  held: A006's first func session held nine nets. Why the resizer finds no tree in those routes was not traced.
- On A004's placement the aclk gate's registers come 170 ps after the register target even with the balancing
  loop of G021, since the register file's branch (feed chain, gate and its own tree) is that much longer; the
  flow does not move a gate to an earlier point of the tree.
- The plain SDC that `make handoff` writes for each mode is checked by no tool.
- The grid DRC check leaves M1 and V1 out, and reads the tiles as their abstracts' pins.
- The routed top's mode reports and the ECO's own extraction of the same wires disagree by a few picoseconds
  (hold at FF -11.3 ps against +9.9 ps); the cause was not traced. Sign-off and flat timing agree with the ECO.
- The ECO's placement check fails its padding test on the routed top's tiles, so the stage checks its own new
  and resized cells for overlaps instead.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module, GNU make and Python 3 (standard library only). The
ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.

## Building

Make `build/` a link to a folder with room for the databases (for example under `/var/cache`), or let the
first run create it. Each stage saves a database in `build/NAME/` and reruns only when the content of its
inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs (`.ci/run` calls it) |
| `make model-test` | unit tests of the reference model |
| `make vectors` | regenerates `tests/cases/*.hex` from the reference model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make coverage` | line and branch coverage at both levels |
| `make mutants` | mutant runs of the top-level bench |
| `make tile-bench` | the tile-level bench |
| `make place-aed_tile`, `make place-aed_top` | the flow through placement (synthesis, floorplan, grid, placement) |
| `make cts-NAME`, `make route-NAME`, `make eco-NAME`, `make final-NAME` | clock tree, routing (at the top with the repair of any markers the route leaves), the timing ECO on the routed wires, and the final database, netlist, DEF and GDS |
| `make signoff` | both levels to GDS, the whole `signoff run` (with `--record`) and `signoff run --release` at each level, the hand-off views and the project's own checks; the tile's runs go beside the top's build |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode of both levels, the reference model and its vectors, in `build/handoff` with checksums |
| `make flat-timing` | flat timing of the routed top with every tile's netlist and SPEF, func and shift at SS and FF |
| `make liberty-vs-flat` | the top timed with the tile's Liberty views against flat timing, pin by pin through every tile pin |
| `make handoff-lef-aed_top`, `make check-handoff-lef` | the top's hand-off LEF with M8 and M9 obstructed, and its check against the integration notes |
| `make plan-points` | directed simulation of the plan's reset, handshake and tag points on the top's RTL |
| `make views-NAME` | a level's LEF and Liberty at SS, TT and FF, each corner in a session of its own |
| `make early` | early sign-off of constraints and taps at both levels |
| `make check-floorplan`, `make check-targets-aed_tile` | the project's floorplan and target checks |
| `make picture-aed_tile`, `make picture-aed_top`, `make picture-units-aed_tile` | layout pictures; the tile's placement coloured by unit |
| `make grid-drc` | the top's power grid alone through the kit's DRC deck |
| `make eco-wires-NAME` | every net's wires before and after the timing ECO, against the nets it routed again |
| `make reset-xcheck`, `make scan-shift-NAME`, `make scan-shift-final-NAME` | four-state reset simulation, scan shift simulation of the placed or final netlist |
| `make reset-xcheck-selftest`, `make scan-shift-selftest`, `make scan-shift-selftest-aed_top`, `make scan-chains-selftest`, `make check-targets-selftest`, `make check-floorplan-bad`, `make flat-timing-selftest`, `make grid-drc-selftest`, `make eco-wires-selftest`, `make check-handoff-lef-selftest`, `make liberty-vs-flat-selftest` | the project's checks on their bad inputs |

The flow's thread count is `FLOW_THREADS` (default 8), which placement stamps, since runs repeat exactly only
at a fixed count; `ROUTE_THREADS` sets global and detailed routing's (default `FLOW_THREADS`; the recorded top
route used 7, as `make signoff` does). `THREADS=N` sets the checks' and sign-off runs' count, so a check called
with any `THREADS` reads the layouts as they are.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level and tile-level testbenches |
| `model/` | reference model, layer partition generator, vector generator and unit tests |
| `tests/cases/` | bench vectors and the bad inputs of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, placement and view scripts by level |
| `scripts/` | the project's own checks: targets, floorplan and chains, flat timing, reset and scan simulations, bump array |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface guide, integration notes, constraints and design review |
| `runs/` | table of runs and their records |
