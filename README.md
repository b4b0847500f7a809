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

## Targets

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
commits up to 3f38e9e change records, documents, the README, the routed picture and the flat timing self-test's
cases (`tests/cases/bad_flat`, `scripts/flat_timing_selftest.sh`); none of them changes what `make signoff` builds
or checks. From commit c41fd6f the outlines and pin map are fixed at these values and the tile has a goal on
its die area (G022), and the lane enable ECO of release 1.3 is added in `eco/`. The layouts were built with
`FLOW_THREADS=8` and the top's route and ECO with `ROUTE_THREADS=7`, as `make signoff` does by default.

## Status

**Release 1.2 is signed off at both levels, from one call** (A009, commit 4cf5c31): `SIGNOFF ALL: PASS` after
12,959 s, `aed_tile` SIGNOFF PASS with 27 passed (whole run) and 28 (release bars), `aed_top` SIGNOFF PASS with
29 and 30. The table above gives its figures.

**Release 1.3 is in progress and not signed off.** It adds LANE_ENABLE, which takes lanes out of the ensemble,
as a functional ECO on release 1.2's routed top (`runs/lane_enable.rst`). What stands at commit ff3cca1:

- The outlines and the pin map are fixed at release 1.2's values (G022): the tile at 76.41 um, the top at
  499.77 x 170.64 um with every pin from `flow/aed_top/pins.tcl`. The rebuilt top floorplan is byte-identical
  to the derived one. The tile's locked limits gained a goal on its die area, and `signoff lock` passes.
- Release 1.2 was rebuilt on a new machine by `make` (G023, not one call): the tile's whole run P031 gives
  SIGNOFF PASS with 27 passed and figures equal to A009's in `runs/signoff.csv`, and the top repeated A009's
  global route (-44.0 ps at SS) and route markers (13157, 2610, 1823, 64, 10, 10).
- LANE_ENABLE is specified in the plan and the interface guide, with L1 to L5 in the design review, modelled
  (17 vectors with one, six and eleven lanes and with no enabled lane consistent), and patched in `eco/`: the
  patched bench (twelve runs) passes the ECO configuration's lock, design and bench checks (B003), its mutants
  are 30 of 30 and 20 of 20 (M010), and CI runs its function checks.
- The ECO script adds 259 cells and 24 scan flops by query. On G023's routed top (E014) it placed them legally
  and routed the 508 changed nets to no marker, and sign-off's equivalence check passed the result against
  the synthesised patched RTL, with ports, pins, pin order, outline and placement kept. The timing ECO on it
  stopped on `RSZ-3009` at a hold buffer in front of a dont_touch cell; the cause, twelve new flops on one
  clock leaf, is fixed in ff3cca1 and has not run again.
- The idle tile draws 0.862 mW against 6.867 mW busy (P030), which puts six lanes at about 50.3 mW.

The ECO's timing repair, its final database, its sign-off runs, release 1.3's hand-off and the one call of
`make signoff` that builds release 1.2 and the ECO from a clean checkout have not run.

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
- Release 1.3: LANE_ENABLE by ECO on release 1.2's top. Not yet built to its final database or signed off.

## Open

- The one call of `make signoff` with the lane enable ECO, its timing ECO and final database, its sign-off
  (`signoff/aed_top_lane_enable.toml`, whole run and release bars), the ECO's own checks and release 1.3's
  record have not run. The timing ECO must first get past E014's `RSZ-3009`: with every old combinational cell
  dont_touch, as the plan asks, any old path that fails hold cannot take a buffer.
- The four-state reset simulation of the ECO fails in its run with both resets asserted from power-up, on the
  ECO's placed scratch top and on the patched RTL alike. `aclk_enable` has no reset, so in four-state
  simulation it stays unknown until the core reset ends, aclk has no edge while `rst_n` holds LANE_ENABLE in
  reset, and the register stays unknown; the first decode copies it, which makes `cor_valid` unknown. The run
  with four edges before the resets passes. In hardware aclk runs through the reset from any start value, but
  the check fails until the design (for example a reset of LANE_ENABLE that lasts into the first known aclk
  edges) or the case is settled. `signoff/pending` lists it.
- Tile mutants 4 and 109 still survive the tile's benches (M009): they reload the input stage, which stays on
  the free-running clock by design, while the tile is idle, and neither a pin nor a clock gate shows that.
- CI takes about 27 minutes, over the 20-minute aim: 1,647 s on ff3cca1 with nothing else running, most of the
  added time in the Verilator build of the lane enable bench (`runs/ci.rst`).
- The tile's flow holds the test controls in its ECO's shift session. Branch `exp/tile-shift-free` (T001) was
  lost with the machine that held it; `make shift-hold` stands in.
- The aclk gate's registers end 170 ps after the register target on some placements (A004, G021); the loop that
  would balance them (branch `exp/delay-step`, also lost) is not in the flow. On A009 their mean clock arrival
  at SS is 580 ps against 500 ps for the registers on clk (I002), and the AXI4-Lite paths meet setup by +43.3 ps.
- The end-stack blockages and the ECO's 1 um window are judged on three routes (A006, A007, A008/A009).

## Known weaknesses of the verification

Each weakness is given in full, with its runs, in `runs/weaknesses.rst`.

- Tile mutants 4, 30 and 109 survive (M009). 4 and 109 only make the input stage reload while the tile is
  idle, which no pin or clock gate shows; the idle gate bench (an extra bench on the RTL) catches 91, which
  still counts as a survivor at a release, where only the tile's own bench counts (M008, M009).
- The tile bench's `reset` run treats a one-cycle reset of the tile as legal.
- The scan shift simulation runs without delays, so it cannot see a lockup latch's phase.
- The scan zero load takes each flop's pattern bit from the chain trace. The simulation shows only that the
  load reached the done qualifier, through `cor_valid` before the reset.
- The lane enable ECO's chains are checked against their own trace, since the chain report predates the ECO.
- The lane enable ECO was routed (E014) only from release 1.2's route before its timing ECO, not from its final
  database, and its timing ECO has not completed.
- The tile's Liberty views are optimistic against flat timing (L003 on A009's layout).
- The ECO's wire check lets nets whose M1 or M2 wires cross a changed cell be routed again.
- The top's detailed route has long one-thread iterations whose cause was not traced (A007).
- The tree builder clones the register file's gate and hangs registers on the clone without a buffer.
- The ECO judges register clock slew at SS as a stand-in for sign-off's limit at TT.
- Builds of one commit are not the same to the byte between calls (A004, A006, A007).
- ECO sessions that stop on `RSZ-0074` run again with the net held, and why the resizer fails was not traced.
- The aclk gate's registers come late on A004's placement, and the flow cannot move a gate up the tree.
- The route repair's rounds have not been seen to reach zero markers (R012).
- The plain SDC that `make handoff` writes and the top's Liberty view are checked by no tool.
- The grid DRC check leaves M1 and V1 out and reads the tiles as their abstracts' pins.
- The routed top's mode reports and the ECO's own extraction disagree by a few picoseconds (E008).
- The ECO's placement check fails its padding test on the top's tiles, so the ECO checks its own cells.
- A failed ECO session's log is replaced by a later attempt's of the same mode and corner.
- The ECO's `DRT-1231` retry slows that session's route (E012, A009), and the error's cause is a reading.
- When a margin session fails, the ECO keeps a database below its 40 ps margin (E012a, P028).

## CI

CI runs `.ci/run`, which calls `make ci` (the test command below). Its dry-run times are in `runs/ci.rst`.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module, GNU make and Python 3 (standard library only). The
ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.

## Building

`make ci` is the test command, which CI's `.ci/run` calls. `make signoff` rebuilds every level from a clean
checkout, runs the lane enable ECO, signs each off and runs the project's own checks, and `make handoff` writes
release 1.3's views for chip integration. Every command, the thread counts and the repository's layout are in
`doc/building.rst`.
