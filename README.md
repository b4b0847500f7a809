# Mantaro-AED

Mantaro-AED is a twelve-lane automorphism-ensemble decoder for the X-type syndrome of the gross [[144,12,12]]
code. Each of twelve tiles (`aed_tile`) runs twelve iterations of layered normalized min-sum under its own cyclic
shift of the 12x6 qubit torus, and the top (`aed_top`) returns the lowest-weight consistent correction. It is a
hard block on ASAP7 at 1,060 MHz with no SRAM. The specification is `doc/plan.rst`, and the ports and registers
are in `doc/interface.rst`.

![aed_top after placement: twelve tiles around the spine](doc/images/aed_top_placed.png)

*`aed_top` after placement (run P005), with the tiles in R0 below the spine and MX above it.*

## Status

The design is not signed off. The tile (`aed_tile`) is signed off: its whole `signoff run` ends in SIGNOFF PASS
(run P009, `runs/tile_signoff.rst`, figures in `runs/signoff.csv`). The top (`aed_top`) is placed, has its clock
tree and is being routed. RTL freeze is declared at commit c243a52, the last change to `rtl/`, with the tile
outline at 72.9 um square.

- `aed_tile`: routed and streamed to GDS; timing at every corner in both modes, DRC, LVS, IR drop, coverage
  (100% of lines and branches), mutants (with the tile-level bench), gate-level simulation, equivalence and the
  layout checks pass.
- `aed_top`: scan chains threaded through the tiles with lockup latches (P008, +84.8 ps placed). Global routing
  (G002) ends at -129.8 ps at SS after repair, because the nets that repair moves detour round a few crowded
  gcells on the spine's centre line. Its first detailed route reached one marker at its 21st iteration and then
  ran on one thread for 9 minutes an iteration (R001); the rerun that ends at iteration 22 (R002) had not
  finished when this was written. The timing ECO, the GDS and the top's whole sign-off run have not run
  (`runs/top_routing.rst`).
- The project's own checks of the final top wait for its final database. Until then: flat timing ran on an
  earlier global-route database with estimated parasitics (failed, -40.4 ps on one scan input) and on a
  clock-tree database (passed), and its self-test failed on all five bad inputs (`runs/flat_timing.rst`); the
  scan shift simulation shifted all twelve top chains on the placed and clock-tree tops with every tile's final
  netlist (`runs/scan_chains.rst`); the targets check passed on G002.

Figures below come from the runs in `runs/runs.rst`, whose table names the commit of each run. `make ci` passed
in CI_MINUTES minutes on a clean clone of commit CI_COMMIT.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 943 ps at SS with OCV, 30 ps setup uncertainty | tile +31.5 ps routed and signed; top -129.8 ps at global route | P006, G002 | tile met, top open |
| Hold at FF, 8 ps uncertainty | tile +1.3 ps; top +3.9 ps at FF, -5.9 ps at SS at global route | P006, G002 | tile met, top open |
| AXI4-Lite clock 1,886 ps, divided from clk | the worst top paths at global route are AXI4-Lite reads | G002 | open |
| Scan shift at 100 MHz | tile +6.6 ns setup in shift mode; all 12 top chains (3,503 and 3,504 stages) shift through the tiles' final netlists | P006, P008 | tile met, top open |
| Port budgets (425, 470, 755 ps) | in the SDC; early sign-off passes | `make early` | open: top not routed |
| Tile utilization 62% | 61.85% routed | P006 | met |
| Channels at most 10 um | 8.316 um, no cell in a channel | G002, `make check-targets-aed_top` | met at global route |
| Routing layers: tile M1-M5, top M1-M7 | tile passes the routing check | P006 | tile met, top open |
| Static IR drop 3% (0.5% tile, 2.5% top) | tile 0.27% from its pins; top bump array set, not run | P006 | tile met, top open |
| SLVT at most 28% of cells | 0% at both levels | P006, G002 | met so far |
| Hold buffers under 8% of cell area | tile 1.86%; top 4.56% at global route | P006, G002 | tile met, top open |
| Latency at most 3456/N + 12 = 396 cycles, the same every decode | 394 in every run | B001, P009 | met |
| Decode interval 3456/N + 8 = 392 cycles | 392 | B001, P009 | met |
| Register fanout at most 24 sink pins in a tile | 24 (23 data pins and one scan input) | P006, `make check-targets-aed_tile` | met |
| Size: tile about 25,000 cells, top 16,000; about 316,000 in all | tile 21,535 + 806 taps; top 14,199 + 663 taps at global route; 272,619 in all without taps | P006, G002 | estimate |

`CHECK_UNITS` is 9, the size among 6, 8 and 9 that comes nearest the tile estimate at first synthesis (run S003).
The locked limits plan 50,000 cells for the tile and 32,000 for the top, twice the specification's estimates, so
the sign-off's size check allows more than the specification expects; the project compares its cell counts
with 25,000 and 16,000.

Open items with their figures stand in `signoff/pending`. Known weaknesses of the verification:

- Two mutants of the top's draw survive the top-level bench (run M006 in `runs/coverage.rst`): bit 21 of lane
  8's unshift stuck at 0, and bit 0 of one magnitude in lane 11 stuck at 0.
- The tile's mutant bars pass with the tile-level bench counted as an extra bench, which does not count at a
  release. The top-level bench alone catches 86.7% of the tile's draw and 60% in control logic, under the 70%
  bar that binds at a release (P009). Eight survivors of the tile's draw cannot be reached from the top
  (`runs/coverage.rst`).
- The tile-level bench's run `reset_hold` shows that a tile's outputs change while a reset is held; the plan now
  leaves them undefined from a reset to the next `done` (review finding S4), and the run stays out of the
  default list.
- The scan shift simulation runs without delays, so it cannot see a lockup latch's phase; the chain check
  covers the latch's place and clock.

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
| `make cts-NAME`, `make route-NAME`, `make eco-aed_top`, `make final-NAME` | clock tree, routing, the top's timing ECO, and the final database, netlist, DEF and GDS |
| `make signoff` | both levels to GDS, `signoff run` at each level and the project's own checks |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make flat-timing` | flat timing of the routed top with every tile's netlist and SPEF, func and shift at SS and FF |
| `make views-NAME` | a level's LEF and Liberty at SS, TT and FF, each corner in a session of its own |
| `make early` | early sign-off of constraints and taps at both levels |
| `make check-floorplan`, `make check-targets-aed_tile` | the project's floorplan and target checks |
| `make picture-aed_tile`, `make picture-aed_top` | layout pictures |
| `make reset-xcheck`, `make scan-shift-NAME`, `make scan-shift-final-NAME` | four-state reset simulation, scan shift simulation of the placed or final netlist |
| `make reset-xcheck-selftest`, `make scan-shift-selftest`, `make scan-shift-selftest-aed_top`, `make scan-chains-selftest`, `make check-targets-selftest`, `make check-floorplan-bad`, `make flat-timing-selftest` | the project's checks on their bad inputs |

Use `THREADS=N` to pin the thread count; runs repeat exactly at a fixed count.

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
