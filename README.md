# Mantaro-AED

Mantaro-AED is a twelve-lane automorphism-ensemble decoder for the X-type syndrome of the gross [[144,12,12]]
code. Each of twelve tiles (`aed_tile`) runs twelve iterations of layered normalized min-sum under its own cyclic
shift of the 12x6 qubit torus, and the top (`aed_top`) returns the lowest-weight consistent correction. It is a
hard block on ASAP7 at 1,060 MHz with no SRAM: twelve hardened tiles in two rows around a central spine, about
307,000 placed cells. The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`,
and what chip integration needs is in `doc/integration.rst`.

![aed_top routed: twelve tiles around the spine](doc/images/aed_top_routed.png)

*`aed_top` routed and filled, 499.77 x 170.64 um, tiles in R0 below the spine and MX above it: G025's final
database (release 1.2.1, commit ee1ad69), drawn by `flow/common/picture.py` with `STAGE=6_final`.*

## Targets

Targets of the specification against measured results. Each figure names its run (`runs/runs.rst` lists every
run with its commit).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 943 ps at SS with 5% OCV, 30 ps setup uncertainty | tile +25.1 ps; top +10.5 ps at the ready ports, +42.8 ps inside; flat timing +10.0 ps | P032, P035, F012 | met |
| Hold at FF, 8 ps uncertainty | tile +10.2 ps; top +7.3 ps; flat +7.3 ps (func) and +6.8 ps (shift), every register clocked; every scan input: tile +10.3 ps, top +7.3 ps | P032, P035, F012, `make shift-hold` on G025 | met |
| Slew at most 0.32 ns at SS | met at both levels (worst 0.281 ns tile, 0.318 ns top at SS) | P032, P035 | met |
| Clock slew at most 60 ps at TT | tile 55.7 ps; top 55.4 ps at the worst register clock pin | P032, P035 | met |
| DRC, LVS, IR, mutants, coverage, gate-level simulation | pass at both levels, whole runs and release bars | P032, P033, P035, P036 | met |
| AXI4-Lite clock 1,886 ps, divided from clk | timed as a generated clock; its paths meet setup (+259.6 ps into its registers, read by OpenSTA from P035's database and SPEF at SS; +10.5 ps from the core reset's copy to `s_axi_wready`) and hold | P035 | met |
| Scan shift at 100 MHz | shift-mode setup +6.63 ns (tile), +4.68 ns (top); all 12 top chains shift in the final netlists | P032, P035, `make scan-shift-final-aed_top` on G025 | met |
| Port budgets (425, 470, 755 ps) | in the SDC; met at both levels; port registers within 25.4 ps of the mean clock arrival at the top (limit 47.15 ps) | P032, P035 | met |
| Tile utilization 62% | 62.34% of the core (cells and taps); die 1.017 times the cell area at 62% (limit 1.03) | P032 | met |
| Channels at most 10 um | 8.262 um, no cell in a channel | G025 (`make check-targets-aed_top`) | met |
| Routing layers: tile M1-M5, top M1-M7 | both pass the routing check | P032, P035 | met |
| Static IR drop 3% (0.5% tile, 2.5% top) | tile 0.27% from its pins; top 1.93% on VDD from bumps 43.2 um apart; 2.20% in all | P032, P035 | met |
| SLVT at most 28% of cells | 0% at both levels | G024, G025 (`make check-targets-*`) | met |
| Hold buffers under 8% of cell area | tile 1.87%; top 5.54% (1,498 buffers) | G024, G025 (`make check-targets-*`) | met |
| Latency at most 3456/N + 12 = 300 cycles, the same every decode | 298 in every run of the top-level bench | P035 | met |
| Decode interval 3456/N + 8 = 296 cycles | 296 | P035 | met |
| Register fanout at most 24 sink pins in a tile | 24 (23 data pins and one scan input) | G024 (`make check-targets-aed_tile`) | met |
| Size: tile about 25,000 cells, top 16,000; about 316,000 in all | tile 23,025 synthesised, 24,347 placed; top 14,791 placed; 306,955 placed in all, taps and fill not counted; N = 12, the largest the rule allows | P032, P035, S004 | estimate |

The locked limits plan 50,000 cells for the tile and 32,000 for the top, twice the specification's estimates, so
the sign-off's size check allows more than the specification expects; the project compares its cell counts
with 25,000 and 16,000.

The figures come from release 1.2.1: the tile of G024 (`make` at commit c1f2fd4; its RTL is release 1.2's) and
the top of G024 and G025 (G024's route with one repair session by hand, then the top's mend on the routed wires
by `make` at commit ee1ad69), signed off by P032 to P037, with F012 and the project's own checks run on that
build (`runs/reset_handshake.rst`); `runs/signoff.csv` holds P035's and P037's figures. Commit b63b150 changes
only the mend's wire check and records, and later commits only records and documents. The layouts were built with
`FLOW_THREADS=8` and the top's route, ECO and mend with `ROUTE_THREADS=7`, as `make signoff` does by default.
Release 1.2's own figures (A009) are in `runs/release_1_2.rst`.

## Status

**Release 1.2.1 is signed off at both levels** (`runs/reset_handshake.rst`): release 1.2's function with the
reset handshake mend. Its AXI4-Lite slave qualifies the ready ports and both handshakes by both resets, so no
port accepts a transfer while the logic behind it is in reset; the bench (B004), the plan points, the top's
mutants (M012) and the four-state reset simulation show it. The tile (G024, `make` at commit c1f2fd4) passes its
whole run with 27 passed (P032) and its release bars with 28 (P033). The top (G024's route, and the mend on its
routed wires by `make` at commit ee1ad69, G025) passes its whole run with 29 passed (P035, recorded in
`runs/signoff.csv`) and its release bars with 30 (P036). Flat timing (F012), the targets, the scan shift of the
final netlists, the four-state reset simulation of the final netlists and the mend's wire check pass on that
build. The table above gives its figures. It was not built in one call of `make signoff`: the top's route was
finished by one repair session run by hand, which the route repair now runs itself, and the route's stamp was
then written by hand (see Open).

**Releases 1.0 to 1.2 keep the reset handshake fault and are not rebuilt with the mend:** their AXI4-Lite
slave completes a handshake whose ready rose at the last aclk edge before a reset, inside the reset (F + 2 or
F + 4 under `rst_n`, A3 under `axi_rst_n`). Release 1.2 (A009, commit 4cf5c31) is otherwise signed off at both
levels from one call.

**Release 1.3 is in progress and not signed off.** It adds LANE_ENABLE, which takes lanes out of the ensemble,
as a functional ECO on the routed top (`runs/lane_enable.rst`), now release 1.2.1's. LANE_ENABLE is specified,
modelled and patched in `eco/`, and its patched RTL and bench carry the reset mend: the patched bench passes
(B004), and the patched RTL passes the four-state reset simulation with both resets from power-up (`make
reset-xcheck-lane-enable-rtl`), which it failed before. The ECO script (`eco/lane_enable/eco.tcl`, last run as
E014 on G023's route) does not yet add the mend's logic, and the ECO has no final database, sign-off or
hand-off.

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
  levels in one call of `make signoff` (A009). **Both levels signed off in one call.** The steps from release
  1.0 are in `runs/history.rst`.
- Releases 1.0, 1.1 and 1.2 have the reset handshake fault: a handshake completes inside a reset.
- Release 1.2.1 (`runs/reset_handshake.rst`): release 1.2's function with the reset handshake mend, the top's RTL
  of commit a33f872 and the tile's unchanged, built by G024 and G025 and signed off by P032 to P036. **Both levels
  signed off**, not in one call. The figures of the table above are release 1.2.1's.
- Release 1.3: LANE_ENABLE by ECO on the routed top. Not yet built to its final database or signed off.

## Open

- `make` alone stopped at G024's 19 route markers on commit c1f2fd4. The route repair now ends with the session
  that cleared them (cells moved, wires freed), which has not run inside `make` yet. Release 1.2.1's route came
  from that session run by hand on 6 threads, and its route stamp was written by hand for the new script, so
  that `make` went on from that route to the mend; a build from a clean checkout routes again and has not been
  run.
- The top's mend lets its router reroute nets that it did not free (422 in G025), as the route repair does; the
  mend's wire check holds those only to the mend's own list of them.
- The lane enable ECO script does not add the logic of LANE_ENABLE's reset in the three clk cycles after the
  core reset, so its netlist would not match the patched RTL. The ECO, its timing repair, final database,
  sign-off, own checks and release 1.3's record have not run, nor has the one call of `make signoff` that builds
  them. The timing ECO must also get past E014's `RSZ-3009`. `signoff/pending` lists the netlist reset check.
- Tile mutants 4 and 109 still survive the tile's benches (M009): they reload the input stage, which stays on
  the free-running clock by design, while the tile is idle, and neither a pin nor a clock gate shows that.
- CI takes 24 to 30 minutes, over the 20-minute aim: 1,647 s on ff3cca1 with nothing else running, 1,780 s on
  c1f2fd4 at `THREADS=4` beside two route sessions, 1,501 s on b63b150 at `THREADS=4` beside a tile sign-off
  run, most of it the Verilator builds of the four function runs (`runs/ci.rst`). From 6623831 the top's early sign-off runs on the placed top, and passes.
- The tile's flow holds the test controls in its ECO's shift session. Branch `exp/tile-shift-free` (T001) was
  lost with the machine that held it; `make shift-hold` stands in.
- The aclk gate's registers end 170 ps after the register target on some placements (A004, G021); the loop that
  would balance them (branch `exp/delay-step`, also lost) is not in the flow. On A009 their mean clock arrival
  at SS is 580 ps against 500 ps for the registers on clk (I002); on G025 the aclk registers' mean is 498 ps
  and the clk registers' 488 ps at SS (P035).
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
- The top's mend lets its router reroute nets that it did not free, and its wire check holds those only to
  the mend's own list; its slew rule left the worst top slew at 0.318 ns in P035, 1.6 ps under the limit, on a
  net whose driver the timing ECO did not size up.
- The top's detailed route has long one-thread iterations whose cause was not traced (A007, and the mend's
  4th to 8th iterations in G025).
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
