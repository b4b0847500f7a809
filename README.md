# Mantaro-AED

Mantaro-AED is a twelve-lane automorphism-ensemble decoder for the X-type syndrome of the gross [[144,12,12]]
code. Each of twelve tiles (`aed_tile`) runs twelve iterations of layered normalized min-sum under its own cyclic
shift of the 12x6 qubit torus, and the top (`aed_top`) returns the lowest-weight consistent correction. It is a
hard block on ASAP7 at 1,060 MHz with no SRAM. The specification is `doc/plan.rst`, and the ports and registers
are in `doc/interface.rst`.

![aed_top routed: twelve tiles around the spine](doc/images/aed_top_routed.png)

*`aed_top` routed and filled at N = 12 (run P015), with the tiles in R0 below the spine and MX above it.*

Targets of the specification against measured results, each with the run that measured it (`runs/runs.rst`):

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 943 ps at SS with OCV, 30 ps setup uncertainty | tile +25.8 ps; top +11.1 ps; flat +11.1 ps | P018, P015, F002 | met |
| Hold at FF, 8 ps uncertainty | tile +10.0 ps; top +9.9 ps in func and shift mode; flat +9.6 ps | P018, P015, F002 | met |
| Slew at most 0.32 ns at SS | tile met; top 0.507 ns on 50 pins of 13 nets | P018, P015 | **open** |
| Clock slew at most 60 ps at TT | tile met; top 63.3 ps on two aclk clock pins | P018, P015 | **open** |
| DRC, LVS, IR, mutants, coverage, release bars | tile: release bars pass; top: whole run passes all but the two rows above | P019, P015, P020 | tile met, top open |
| AXI4-Lite clock 1,886 ps, divided from clk | timed as a generated clock; its paths meet setup and hold in func mode | P015 | met |
| Scan shift at 100 MHz | setup +6.63 ns (tile), +4.66 ns (top), rst_n recovery +464.4 ps (top); all 12 top chains (3,728 and 3,729 stages) shift in the final netlists | P012, P015 | met |
| Port budgets (425, 470, 755 ps) | in the SDC; met at both levels | P012, P015 | met |
| Tile utilization 62% | 62.34% routed, die 1.017 times the cell area at 62% (limit 1.03) | P012, P018 | met |
| Channels at most 10 um | 8.262 um, no cell in a channel | P015, `make check-targets-aed_top` | met |
| Routing layers: tile M1-M5, top M1-M7 | both pass the routing check | P012, P015 | met |
| Static IR drop 3% (0.5% tile, 2.5% top) | tile 0.27% from its pins; top 1.83% from bumps at most 43.2 um apart; 2.10% in all | P012, P015 | met |
| SLVT at most 28% of cells | 0% at both levels | P012, P015 | met |
| Hold buffers under 8% of cell area | tile 1.87%; top 6.54% | P012, P015 | met |
| Latency at most 3456/N + 12 = 300 cycles, the same every decode | 298 in every run of the top-level bench | B002, P015 | met |
| Decode interval 3456/N + 8 = 296 cycles | 296 | B002, P015 | met |
| Register fanout at most 24 sink pins in a tile | 24 (23 data pins and one scan input) | P012, `make check-targets-aed_tile` | met |
| Size: tile about 25,000 cells, top 16,000; about 316,000 in all | tile 23,025 synthesised, 24,345 placed; top 14,641 placed; 306,781 placed in all, taps not counted | S004, P012, P015 | estimate |

The locked limits plan 50,000 cells for the tile and 32,000 for the top, twice the specification's estimates, so
the sign-off's size check allows more than the specification expects; the project compares its cell counts
with 25,000 and 16,000.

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

## After release 1.0: the top's route

Work since release 1.0 (commits d8a2984 to the present; records in `runs/top_n12.rst`):

- The M2-to-M7 via stacks of the top's grid are two cuts wide instead of seven (G010). R005's shorts sat on the
  stacks' 0.50 um pads, which closed 14 M3 tracks at every rail under each M7 strap; the pads are now 0.11 um.
  `make grid-drc` passes on the new grid. At global route: setup +5.4 ps at SS, hold +0.9 ps at FF, no
  overflow after 16 extra passes (G006: -3.0 ps, +9.4 ps, 31 passes).
- Detailed route of that layout (R006, R007, 12 threads): 57 markers after the 10th iteration, in 55 to 59
  minutes (R005: 691 at the 10th, 26 at the 32nd after 3 h 26 min). Only 8 of the 57 touch a supply net; 35 lie
  at the strap pair beside `u_tile_2`'s pin edge (x = 109.4 to 111.2 um, y = 77.5 to 79.1 um). The router's
  next iteration, of its "guides tiles" kind, took 58 minutes for 8 markers, so the flow's top route now ends
  after its 10th iteration and a repair stage follows (`flow/common/route_repair.sh`).
- Repair of those markers: freeing the wires around them (R008) and moving the cells beside them (R009) were
  stopped without result; running the router again on the routed database cleared them to 31 in one session
  (R010), whose next iteration was again of the slow kind. The flow repairs in rounds of that session, each
  ending after the router's 3rd iteration, while the markers fall. On R007's route (R012) its first round left 31 markers and its second the same 31, all
  but one at the strap pairs near x = 89 and 110 um beside the lower tiles' pin edge, on nets that enter
  `u_tile_2`'s pins; so no routed top came from the current flow.
- Single-cut stacks (G011, outside the flow) routed to 45 markers after the 10th iteration (R013), 40 of them
  at the same place: the strap pair at x = 109.7 to 111.3 um stands over the middle of `u_tile_2`'s run of
  `column_syndrome` pins (x = 107.5 to 113.7 um, one pin every 0.34 to 0.38 um). Next: stagger those pins along
  the tile's edge, or leave the stacks out of the spine's edge rows over such runs.
- One call of `make signoff` from a clean clone of e1de934 (A002) built the tile, signed it off again (27
  passed, the lock check included) and passed its release bars (28 passed); its top reproduced G010 to global
  route byte for byte, and the run was stopped in the top's detailed route, which would have met the same slow
  iteration.
- The flow's thread count is now `FLOW_THREADS` (default 8), apart from the checks' `THREADS`, so that a check
  called with any `THREADS` no longer places the levels again.

So the top still has no routed layout from the current flow, and the release's top stays P015's. Open: a top
route with no marker, then the timing ECO, the final database, the top's whole sign-off and release bars, the
pending slew and clock-slew items judged on those routed wires, `make handoff` whole, and one `make signoff`
that reaches the end.

The figures below come from the runs in `runs/runs.rst`, whose table names the commit of each run: the tile's
from A001 (commit fc64564) and P012, the top's from P015 (commit 19af6dd). The layouts were built with
`THREADS=8`, the top's routes with `ROUTE_THREADS=12`, as `make signoff` does by default. The tile's placement
with cells coloured by unit is `doc/images/aed_tile_units.png` (P012, `make picture-units-aed_tile`).

CI (`make ci`, `.ci/run`, empty `HOME`) runs the sign-off bench, coverage and the mutants side by side. A dry
run on a clean clone of commit 9dd608a with `.ci/run`'s default `THREADS=8`, on an otherwise idle machine,
passed in 812 s (13.5 minutes), within the specification's 20-minute aim: the bad inputs 84 s, the bench,
coverage and mutants together 410 s (408 to 410 s each), the flow and early sign-off steps 318 s. With
`THREADS=3` while a detailed route shared the machine it took 1,295 s (cc28d0e), and 1,848 s before the three
runs went side by side (fc64564), and 1,650 s on 9d38f22 (`FLOW_THREADS` in place; the bench 800 s, coverage
634 s and mutants 1,005 s side by side, beside two detailed routes of 12 threads). On 1bb7d64 with `.ci/run`'s
default `THREADS=8`, while a placement of 8 threads shared the machine for part of it, CI passed in 1,059 s
(bench, coverage and mutants 515 s together). `make ci` prints the time of every step.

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
- `make signoff` ran in one call from a clean checkout twice (A001, A002) and reached the end neither time: the
  top's detailed route did not converge (A001) or would have met the same slow iteration (A002), so the top's
  sign-off, release bars and own checks in those calls did not run, and `make handoff` has not run whole at
  N = 12.
- The route repair's rounds have not been seen to reach zero markers (R012), and a round's first check reads
  more markers than the route reported on the same database (385 against 57, R010); the cause was not traced.
- The top's release bars (P020) ran on an assembled build, P015's final top with P012's tile build, not on a
  clean one.
- The one-call run's sign-off runs say `N/A lock`, since the clean clone had no locked limits beside it; the lock
  check passed on the same `signoff/` files beside them.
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
routes used 12, as `make signoff` does). `THREADS=N` sets the checks' and sign-off runs' count, so a check called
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
