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
`FLOW_THREADS=8` and the top's route and ECO with `ROUTE_THREADS=7`, as `make signoff` does by default. From
commit a33f872 the top's RTL carries the reset handshake mend, so the top's figures above describe release 1.2
as released, not the RTL at the latest commit; the mended top's runs are under Status.

## Status

**Release 1.2 is signed off at both levels, from one call** (A009, commit 4cf5c31): `SIGNOFF ALL: PASS` after
12,959 s, `aed_tile` SIGNOFF PASS with 27 passed (whole run) and 28 (release bars), `aed_top` SIGNOFF PASS with
29 and 30. The table above gives its figures. **Release 1.2 has a fault that is open there:** its AXI4-Lite
slave completes a handshake whose ready rose at the last aclk edge before a reset, inside the reset (F + 2 or
F + 4 under `rst_n`, A3 under `axi_rst_n`), against the requirement that no port accepts a transfer while the
logic behind it is in reset. Release 1.2 is not rebuilt with the mend.

**The mend is in the RTL from commit a33f872 and is laid out, but not signed off** (`runs/reset_handshake.rst`).
The ready ports and handshakes are qualified by both resets, and the bench (B004), the plan points, the top's
mutants (M012) and the four-state reset simulation show it. G024 built the tile and the mended top by `make`
at commit c1f2fd4 (the route with one repair session by hand). The tile passes its whole run and release bars
(P032, P033). The mended top's whole run P034 gives SIGNOFF FAIL, 27 passed, with two misses: slew of 0.473 ns
(limit 0.32) on a tile output net to the spine and 8 more pins, and port skew of 56.7 ps at the `cor_*`
registers (limit 47.2 ps). Flat timing (F011) misses hold by 2.7 ps at one endpoint. Targets and the scan shift
pass on it. Its release bars did not run.

**Release 1.3 is in progress and not signed off.** It adds LANE_ENABLE, which takes lanes out of the ensemble,
as a functional ECO on the routed top (`runs/lane_enable.rst`). LANE_ENABLE is specified, modelled and patched
in `eco/`, and its patched RTL and bench carry the reset mend: the patched bench passes (B004), and the patched
RTL passes the four-state reset simulation with both resets from power-up (`make reset-xcheck-lane-enable-rtl`),
which it failed before. The ECO script (`eco/lane_enable/eco.tcl`, last run as E014 on G023's route) does not
yet add the mend's logic, and the ECO has no final database, sign-off or hand-off.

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
- Release 1.3: LANE_ENABLE by ECO on the routed top. Not yet built to its final database or signed off.

## Open

- The mended top (G024) is not signed off: P034 fails electrical (slew up to 0.473 ns on nets from tile outputs
  to the spine, and 0.326 ns on three `lane_fail_count` scan enables) and clocks (port skew 56.7 ps at SS on 12
  of 256 port registers), and flat timing misses hold by 2.7 ps. The route's repair moved 20 cells and freed
  388 nets by hand, and the slew misses were not yet traced to it. Release 1.2 keeps the handshake fault until a
  layout with the mend signs off.
- `make` alone stopped at G024's 19 route markers on commit c1f2fd4. The route repair now ends with the session
  that cleared them (cells moved, wires freed), which has not run inside `make` yet.
- The lane enable ECO script does not add the logic of LANE_ENABLE's reset in the three clk cycles after the
  core reset, so its netlist would not match the patched RTL. The ECO, its timing repair, final database,
  sign-off, own checks and release 1.3's record have not run, nor has the one call of `make signoff` that builds
  them. The timing ECO must also get past E014's `RSZ-3009`. `signoff/pending` lists the netlist reset check.
- Tile mutants 4 and 109 still survive the tile's benches (M009): they reload the input stage, which stays on
  the free-running clock by design, while the tile is idle, and neither a pin nor a clock gate shows that.
- CI takes 24 to 30 minutes, over the 20-minute aim: 1,647 s on ff3cca1 with nothing else running, 1,780 s on
  c1f2fd4 at `THREADS=4` beside two route sessions, most of it the Verilator builds of the four function runs
  (`runs/ci.rst`). From 6623831 the top's early sign-off runs on the placed top, and passes.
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
- `make plan-points`' four requests presented in a reset check only for a handshake at E1 + 4 or later, though
  they land at E1 + 6 or E1 + 8, and it has no point on owed responses through `rst_n` (the bench checks those).
- The top bench does not judge a LANE_ENABLE value read between F + 2 and F + 4.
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
