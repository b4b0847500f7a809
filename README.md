# Mantaro-AED

Mantaro-AED is a twelve-lane automorphism-ensemble decoder for the X-type syndrome of the gross [[144,12,12]]
code. Each of twelve tiles (`aed_tile`) runs twelve iterations of layered normalized min-sum under its own cyclic
shift of the 12x6 qubit torus, and the top (`aed_top`) returns the lowest-weight consistent correction. It is a
hard block on ASAP7 at 1,060 MHz with no SRAM. The specification is `doc/plan.rst`, and the ports and registers
are in `doc/interface.rst`.

![aed_top routed: twelve tiles around the spine](doc/images/aed_top_routed.png)

*`aed_top` routed and filled (run P010), with the tiles in R0 below the spine and MX above it.*

## Status

The design is not signed off. The tile (`aed_tile`) is signed off: its whole `signoff run` ends in SIGNOFF PASS
(run P009, `runs/tile_signoff.rst`). The top (`aed_top`) is routed, streamed to GDS with the tiles' GDS merged,
and its first whole `signoff run` (P010, `runs/top_signoff.rst`) passed 25 checks and failed four. With the
unread AXI4-Lite inputs listed, the second whole run (P011) ends in SIGNOFF OPEN: 27 checks pass, and drc,
slack and electrical stay open. RTL freeze is declared at commit c243a52, the last change to `rtl/`, with the tile outline at
72.9 um square. Figures from both whole runs are in `runs/signoff.csv`.

Open at the top, each in `signoff/pending` with its cause:

- setup -15.7 ps at SS on the counters' clock-gate enable (one endpoint);
- hold -26.3 ps in shift mode at FF on 21 AXI4-Lite input paths, which the flow never timed with shift-mode port
  budgets;
- slew 0.376 ns against 0.32 ns on 40 scan-enable pins of the counters;
- 13,318 V6 spacing markers in the top grid's via stacks (DRC).

The fourth failure of P010, 32 AXI4-Lite inputs that no register reads and two constant response bits, is now
listed with its reasons, and the structure check passes in P011. The project's own checks on the final top: the targets check
and the scan shift simulation of all twelve threaded chains pass; flat timing fails on two setup endpoints at SS
(-32.2 ps on a scan input that func mode does not use, and the gate enable) and one shift-mode hold endpoint at
FF (-1.5 ps) (`runs/top_signoff.rst`). The timing ECO stage (`flow/common/eco.tcl`) rerouted every net over the
existing wires when tried on the tile, so it is kept out of the chain (`runs/top_routing.rst`).

Figures below come from the runs in `runs/runs.rst`, whose table names the commit of each run. `make ci` passed
in 41 minutes on a clean clone of commit 6b0eaf1, run by `.ci/run` with `THREADS=4` and an empty `HOME` while
layout runs shared the machine; later commits change documents, records, the pending list and
`scripts/signoff_all.sh` only.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 943 ps at SS with OCV, 30 ps setup uncertainty | tile +31.5 ps; top -15.7 ps (one endpoint) | P009, P010 | tile met, top open |
| Hold at FF, 8 ps uncertainty | tile +1.3 ps; top +9.5 ps in func mode, -26.3 ps in shift mode | P009, P010 | tile met, top open |
| AXI4-Lite clock 1,886 ps, divided from clk | timed as a generated clock; its paths meet setup in func mode | P010 | met in func mode |
| Scan shift at 100 MHz | setup +6.6 ns (tile) and +465.8 ps (top) in shift mode; all 12 top chains (3,503 and 3,504 stages) shift in the final netlists | P009, P010 | met, hold open |
| Port budgets (425, 470, 755 ps) | in the SDC; the top's port paths meet them in func mode | P010 | met in func mode |
| Tile utilization 62% | 61.85% routed | P006 | met |
| Channels at most 10 um | 8.316 um, no cell in a channel | P010, `make check-targets-aed_top` | met |
| Routing layers: tile M1-M5, top M1-M7 | both pass the routing check | P009, P010 | met |
| Static IR drop 3% (0.5% tile, 2.5% top) | tile 0.27% from its pins; top 1.98% from bumps at most 43.2 um apart; 2.25% in all | P009, P010 | met |
| SLVT at most 28% of cells | 0% at both levels | P006, P010 | met |
| Hold buffers under 8% of cell area | tile 1.86%; top 4.56% | P006, P010 | met |
| Latency at most 3456/N + 12 = 396 cycles, the same every decode | 394 in every run | B001, P009 | met |
| Decode interval 3456/N + 8 = 392 cycles | 392 | B001, P009 | met |
| Register fanout at most 24 sink pins in a tile | 24 (23 data pins and one scan input) | P006, `make check-targets-aed_tile` | met |
| Size: tile about 25,000 cells, top 16,000; about 316,000 in all | tile 21,535 + 806 taps; top 14,199 + 663 taps; 272,619 in all without taps | P009, P010 | estimate |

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
- The top's LEF comes from the same view script as the tile's, which drops the obstruction on the level's supply
  layer. The top's LEF therefore leaves M9 open between its supply pins, although the integration notes ask the
  chip not to route over the block on M8 and M9.
- `make signoff` was not run in one call this session. Its steps were run one by one: the flow to GDS at both
  levels, `make handoff`, `signoff run` whole at each level, flat timing, the scan shift simulation of the final
  top and the targets check of the final top.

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
