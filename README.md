# Mantaro-AED

Mantaro-AED is a twelve-lane automorphism-ensemble decoder for the X-type syndrome of the gross [[144,12,12]]
code. Each of twelve tiles (`aed_tile`) runs twelve iterations of layered normalized min-sum under its own cyclic
shift of the 12x6 qubit torus, and the top (`aed_top`) returns the lowest-weight consistent correction. It is a
hard block on ASAP7 at 1,060 MHz with no SRAM: twelve hardened tiles in two rows around a central spine, about
307,000 placed cells. The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`,
and what chip integration needs is in `doc/integration.rst`.

![aed_top routed: twelve tiles around the spine](doc/images/aed_top_routed.png)

*`aed_top` routed and filled, 499.77 x 170.64 um, tiles in R0 below the spine and MX above it: A009's final
database (release 1.2), drawn by `flow/common/picture.py` with `STAGE=6_final`.*

## Status

**Both levels are signed off, from one call** (release 1.2). Run A009 is one call of `make signoff THREADS=8` in a
clean clone of commit 4cf5c31 with `build/` empty: it built both levels to GDS, ran the whole sign-off run and the
release bars at each level, the hand-off views and the project's own checks, and ended in `SIGNOFF ALL: PASS`
after 12,959 s (3 h 36 min). `aed_tile`: SIGNOFF PASS, 27 passed (whole run) and 28 passed (release bars).
`aed_top`: SIGNOFF PASS, 29 passed (whole run) and 30 passed (release bars). `signoff/pending` is empty.

Targets of the specification against measured results. Each figure names its run (`runs/runs.rst` lists every
run with its commit).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 943 ps at SS with 5% OCV, 30 ps setup uncertainty | tile +25.8 ps; top +25.3 ps; flat timing +26.3 ps | A009, F010 | met |
| Hold at FF, 8 ps uncertainty | tile +10.0 ps; top +10.4 ps; flat +7.8 ps in func and shift mode, every register clocked; every scan input: tile +10.0 ps, top +10.4 ps | A009, F010, Q002 | met |
| Slew at most 0.32 ns at SS | met at both levels (worst 0.280 ns tile, 0.261 ns top at SS) | A009 | met |
| Clock slew at most 60 ps at TT | tile 56.0 ps; top 47.8 ps at the worst register clock pin | A009 | met |
| DRC, LVS, IR, mutants, coverage, gate-level simulation | pass at both levels, whole runs and release bars | A009 | met |
| AXI4-Lite clock 1,886 ps, divided from clk | timed as a generated clock; its paths meet setup (+43.3 ps, `s_axi_araddr[3]` to `s_axi_rdata[6]`) and hold | A009 | met |
| Scan shift at 100 MHz | shift-mode setup +6.63 ns (tile), +4.67 ns (top); all 12 top chains (3,728 and 3,729 stages) shift in the final netlists | A009 | met |
| Port budgets (425, 470, 755 ps) | in the SDC; met at both levels | A009 | met |
| Tile utilization 62% | 62.34% of the core (cells and taps); die 1.017 times the cell area at 62% (limit 1.03) | A009 | met |
| Channels at most 10 um | 8.262 um, no cell in a channel | A009 (`make check-targets-aed_top`) | met |
| Routing layers: tile M1-M5, top M1-M7 | both pass the routing check | A009 | met |
| Static IR drop 3% (0.5% tile, 2.5% top) | tile 0.27% from its pins; top 1.83% on VDD from bumps 43.2 um apart; 2.10% in all | A009 | met |
| SLVT at most 28% of cells | 0% at both levels | A009 | met |
| Hold buffers under 8% of cell area | tile 1.87%; top 6.91% (1,866 buffers) | A009 | met |
| Latency at most 3456/N + 12 = 300 cycles, the same every decode | 298 in every run of the top-level bench | A009 | met |
| Decode interval 3456/N + 8 = 296 cycles | 296 | A009 | met |
| Register fanout at most 24 sink pins in a tile | 24 (23 data pins and one scan input) | A009 (`make check-targets-aed_tile`) | met |
| Size: tile about 25,000 cells, top 16,000; about 316,000 in all | tile 23,025 synthesised, 24,345 placed; top 15,110 placed; 307,250 placed in all, taps and fill not counted; N = 12, the largest the rule allows | A009, S004 | estimate |

The locked limits plan 50,000 cells for the tile and 32,000 for the top, twice the specification's estimates, so
the sign-off's size check allows more than the specification expects; the project compares its cell counts
with 25,000 and 16,000.

The figures come from A009 (commit 4cf5c31), with Q002 and I002 run by hand on its build after the call. Later
commits change records, documents, the README, the routed picture and the flat timing self-test's cases
(`tests/cases/bad_flat`, `scripts/flat_timing_selftest.sh`); none of them changes what `make signoff` builds or
checks. The layouts were built with `FLOW_THREADS=8` and the top's route and ECO with `ROUTE_THREADS=7`, as
`make signoff` does by default.

## Releases

- Release 1.0 (`runs/release_1_0.rst`): the RTL frozen at commit f533d24 (`CHECK_UNITS` = 12), the tile signed
  off from a clean checkout of fc64564 (A001), and the best routed top of its time, P015's layout, which was
  not signed off (slew and clock slew pending); its top's release bars (P020) ran on an assembled build, P015's
  final top with P012's tile build. **Release 1.0 is not signed off.**
- Release 1.1 (`runs/release_1_1.rst`): the same RTL built by the flow of commit a77890f in one call of
  `make signoff` from a clean clone (A007), the tile signed off in that call, the top by its whole run P026 and
  release bars P027 on that build, run by hand after the call's own top runs ran out of memory. Both levels
  signed off.
- Release 1.2 (`runs/release_1_2.rst`): the same RTL built by the flow of commit 4cf5c31 and signed off at both
  levels in one call of `make signoff` (A009). **Both levels signed off in one call.** The figures of the table
  above are release 1.2's. The steps from release 1.0 are in `runs/history.rst`.

## Since the last stop

- A009, one call of `make signoff THREADS=8` in a clean clone of 4cf5c31: `SIGNOFF ALL: PASS` in 12,959 s. The
  top's detailed route reached no marker after its 6th iteration (42 min), and the ECO's third session stopped on
  `DRT-1231` as in A008 and ran again with the pin's net held (6066e4a), routing clean in 43 min. The layout
  equals E012's (P029) to the picosecond. The five worst setup paths of each level at SS and the worst hold
  paths at FF are in `runs/top_n12.rst`.
- Flat timing leaves the test controls free in shift mode and fails on any register without a clock (branch
  `exp/flat-shift-free`, merged at 4cf5c31): in A009 (F010) every register is clocked in all four sessions, and
  shift-mode hold at FF reads +7.8 ps. Its self-test gained a case with the controls held in func mode, which
  fails on 41,320 registers without a clock.
- T001 (branch `exp/tile-shift-free`, not merged): the tile's SDC with the same switch, so that the tile ECO's
  shift session clocks every register; on the tile its worst hold at FF moves from +10.6 to +10.2 ps and the
  session still changes nothing.
- `doc/integration.rst` now gives A009's figures (I002: pin map and bumps unchanged; clk insertion 500 ps SS,
  317 ps FF; aclk 580 / 368 ps), and the tile's views against flat timing on A009's layout (L003: the views
  optimistic by up to 40.33 ps of setup and 21.44 ps of hold, the latter within the flow's 25 ps margin).

## Open

- The tile's flow holds the test controls in its ECO's shift session (T001 on branch `exp/tile-shift-free`: no
  change on this tile); `make shift-hold`, run by hand, stands in. The branch rebuilds the tile, so it waits for
  the next one-call run.
- The aclk gate's registers end 170 ps after the register target on some placements (A004, G021); the loop that
  would balance them (branch `exp/delay-step`) is not in the flow. On A009 their mean clock arrival at SS is
  580 ps against 500 ps for the registers on clk (I002), and the AXI4-Lite paths meet setup by +43.3 ps.
- The end-stack blockages and the ECO's 1 um window are judged on three routes (A006, A007, A008/A009).

## Known weaknesses of the verification

- Four mutants of the tile's draw survive the tile's own bench, and no input at the tile's pins can reveal them
  (run M008, `runs/tile_mutants_release.rst`). The top-level bench catches every mutant of the top's draw at
  N = 12 (P014).
- The tile bench's `reset` run treats a one-cycle reset of the tile as legal, since the plan gives the tile's
  `rst_n` no minimum length.
- The scan shift simulation runs without delays, so it cannot see a lockup latch's phase; the chain check
  covers the latch's place and clock.
- The tile's Liberty views take their checks with a sharp input edge and carry one arrival for both checks; they
  are optimistic against flat timing by up to 40.33 ps of setup and 21.44 ps of hold on A009's layout (L003;
  33.99 and 25.63 ps in L002, 50.9 and 21.7 ps in L001). The top's flow adds 25 ps of hold uncertainty at the
  tiles' clock pins for this error, which L002's largest exceeded by 0.63 ps on a path with +140.56 ps of flat
  slack; a pin whose view errs by more and whose slack is small would be seen only by flat timing.
- The timing ECO's wire check allows the nets whose M1 or M2 wires cross a new or resized cell to be routed
  again; on the top's ECO 7 of 32 such nets have new wires.
- The top's detailed route has iterations that run on one thread for a long time (40 minutes in A007's 6th); the
  cause was not traced, and the route took 1 h 59 min against A006's 41 minutes.
- The tree builder clones the register file's gate in every recent build and hangs 28 registers on the clone
  without a buffer; the ECO then sizes the clone up. The tree stage itself does not buffer below a clone.
- The ECO judges register clock slew at SS against 72 ps as a stand-in for sign-off's 60 ps at TT (112.5 ps at
  SS stood for 77.4 ps at TT on P023's clone); the ECO does not time the TT corner.
- Builds of one commit are not the same to the byte between calls: the tile's setup slack read +25.1 ps in A004
  and A007 and +25.8 ps in A006, at the same thread counts, with other runs beside each; the cause was not traced.
- The ECO's sessions stop on `RSZ-0074` (no buffer tree from a net's global route) and run again with that net
  held (one to eleven nets a session). Why the resizer finds no tree in those routes was not traced.
- On A004's placement the aclk gate's registers come 170 ps after the register target even with the balancing
  loop of G021, since the register file's branch (feed chain, gate and its own tree) is that much longer; the
  flow does not move a gate to an earlier point of the tree.
- The route repair's rounds have not been seen to reach zero markers (R012); recent routes needed none.
- The plain SDC that `make handoff` writes for each mode, and the top's Liberty view, are checked by no tool.
- The grid DRC check leaves M1 and V1 out, and reads the tiles as their abstracts' pins.
- The routed top's mode reports and the ECO's own extraction of the same wires disagree by a few picoseconds
  (hold at FF -11.3 ps against +9.9 ps on E008); the cause was not traced. Sign-off and flat timing agree with the ECO.
- The ECO's placement check fails its padding test on the routed top's tiles, so the stage checks its own new
  and resized cells for overlaps instead.
- ECO sessions of one mode and corner write the same log name; since 83c62ac each ended session's log and report
  are also kept under its number, but a failed session's log is still replaced by a later attempt's, and the
  console log keeps every session's output.
- The ECO's `DRT-1231` retry holds a net that crosses the changed cells; that session's route took 63 min 48 s
  in E012 and 42 min 56 s in A009, against 27 and 18.5 min for the session before it. The cause of `DRT-1231` is read, not proven (the router
  takes access points once for each class of like instances).
- When a margin session fails, the ECO keeps a database below the 40 ps margin it aims at (E012a: +3.9 ps at SS,
  which P028 signed off); sign-off, not the ECO, then judges it.

## CI

CI (`make ci`, `.ci/run`, empty `HOME`) runs the project's checks on their bad inputs, the sign-off bench,
coverage and the mutants side by side, the tile through placement, early sign-off of both levels and the
floorplan and target checks; `make ci` prints the time of every step. A dry run on a clean clone of commit
9dd608a with `.ci/run`'s default `THREADS=8` on an otherwise idle machine passed in 812 s (13.5 minutes), within
the specification's 20-minute aim: the bad inputs 84 s, the bench, coverage and mutants together 410 s, the flow
and early sign-off steps 318 s. Later dry runs with the machine shared took 918 to 1,431 s (on a77890f with
`THREADS=4` beside the top's detailed route, 1,418 s); CI of the last stop passed in 1,265 s. On 79141b1 (this
README's figures but the last edits), with `THREADS=4` beside A008's tile sign-off and top build, a dry run with an
empty `HOME` passed in 1,286 s: bad inputs 115 s, the bench, coverage and mutants together 665 s, the tile's
placement 155 s, the top's synthesis and placement 236 s, early sign-off 53 s, the remaining checks 62 s. On
5beab24 (with the ECO driver's self-test), `THREADS=4` beside P029 and F008, it passed in 1,600 s (bad inputs
174 s, bench, coverage and mutants 739 s, the flow and early steps 625 s). On 204472f (the A009 records), with
the default `THREADS=8` and an empty `HOME` on an otherwise idle machine, it passed in 790 s (bad inputs 72 s,
the bench, coverage and mutants together 383 s, the flow and early steps 335 s).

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
| `make vectors` | regenerates `tests/cases/*.hex` and the LANE_ENABLE vectors in `tests/cases/lane_enable/` from the reference model |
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
| `make integration-figures` | pin map, supply pins, bump array and clock figures of the final top, for the integration notes |
| `make shift-hold` | shift-mode hold of both final databases with every register clocked (stands in for flat timing's shift sessions) |
| `make plan-points` | directed simulation of the plan's reset, handshake and tag points on the top's RTL |
| `make views-NAME` | a level's LEF and Liberty at SS, TT and FF, each corner in a session of its own |
| `make early` | early sign-off of constraints and taps at both levels |
| `make check-floorplan`, `make check-targets-aed_tile` | the project's floorplan and target checks |
| `make picture-aed_tile`, `make picture-aed_top`, `make picture-units-aed_tile` | layout pictures; the tile's placement coloured by unit |
| `make grid-drc` | the top's power grid alone through the kit's DRC deck |
| `make eco-wires-NAME` | every net's wires before and after the timing ECO, against the nets it routed again |
| `make reset-xcheck`, `make scan-shift-NAME`, `make scan-shift-final-NAME` | four-state reset simulation, scan shift simulation of the placed or final netlist |
| `make reset-xcheck-selftest`, `make scan-shift-selftest`, `make scan-shift-selftest-aed_top`, `make scan-chains-selftest`, `make check-targets-selftest`, `make check-floorplan-bad`, `make flat-timing-selftest`, `make grid-drc-selftest`, `make eco-wires-selftest`, `make check-handoff-lef-selftest`, `make liberty-vs-flat-selftest`, `make integration-figures-selftest`, `make shift-hold-selftest` | the project's checks on their bad inputs |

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
