Known weaknesses of the verification
====================================

The sign-off runs and the project's own checks pass on release 1.2, but each of them leaves something out or
rests on a reading that was not proven. The gaps below stand for every release until a record says otherwise.
Keep them in mind when you read a passing verdict, and look up the named runs in ``runs.rst``.

Benches and simulation
----------------------

- Four mutants of the tile's draw survive the tile's own bench, and no input at the tile's pins can reveal them
  (run M008, ``tile_mutants_release.rst``). The top-level bench catches every mutant of the top's draw at
  N = 12 (P014).
- The tile bench's ``reset`` run treats a one-cycle reset of the tile as legal, since the plan gives the tile's
  ``rst_n`` no minimum length.
- The scan shift simulation runs without delays, so it cannot see a lockup latch's phase. The chain check covers
  the latch's place and clock.
- The scan zero load (``scripts/scan_shift.sh --zero-load``) takes the bit that each flop must receive from the
  chain trace, and no pin shows each flop's value. With ``--valid-before-reset`` the run requires ``cor_valid``
  high in the last 24 of the 32 cycles between the load and the reset, which shows that the load made the done
  qualifier true. No other flop is confirmed.
- The lane enable ECO's scan check runs with ``--no-report``: the chain report of the top's placement has none of
  the ECO's 24 flops, so the lengths are judged against the trace of the same netlist.
- The four-state reset simulation of a netlist sees only pins (the top's, and each tile's ``start`` and
  ``done``). It leaves ``scan_out`` out, since in functional mode it is the last flop of a chain, and it reads
  the registers and counters through the AXI4-Lite port.

Timing
------

- The tile's Liberty views take their checks with a sharp input edge and carry one arrival for both checks. They
  are optimistic against flat timing by up to 40.33 ps of setup and 21.44 ps of hold on A009's layout (L003;
  33.99 and 25.63 ps in L002, 50.9 and 21.7 ps in L001). The top's flow adds 25 ps of hold uncertainty at the
  tiles' clock pins for this error, which L002's largest exceeded by 0.63 ps on a path with +140.56 ps of flat
  slack. A pin whose view errs by more and whose slack is small would be seen only by flat timing.
- The ECO judges register clock slew at SS against 72 ps as a stand-in for sign-off's 60 ps at TT (112.5 ps at
  SS stood for 77.4 ps at TT on P023's clone). The ECO does not time the TT corner.
- The routed top's mode reports and the ECO's own extraction of the same wires disagree by a few picoseconds
  (hold at FF -11.3 ps against +9.9 ps on E008), and the cause was not traced. Sign-off and flat timing agree
  with the ECO.

Clock tree
----------

- The tree builder clones the register file's gate in every recent build and hangs 28 registers on the clone
  without a buffer, and the ECO then sizes the clone up. The tree stage itself does not buffer below a clone.
- On A004's placement the aclk gate's registers come 170 ps after the register target even with the balancing
  loop of G021, since the register file's branch (feed chain, gate and its own tree) is that much longer. The
  flow does not move a gate to an earlier point of the tree.

Routing
-------

- The top's detailed route has iterations that run on one thread for a long time (40 minutes in A007's 6th).
  The cause was not traced, and the route took 1 h 59 min against A006's 41 minutes.
- The route repair's rounds have not been seen to reach zero markers (R012). Recent routes needed none.

Timing ECO
----------

- The ECO's wire check allows the nets whose M1 or M2 wires cross a new or resized cell to be routed again. On
  the top's ECO 7 of 32 such nets have new wires.
- The ECO's sessions stop on ``RSZ-0074`` (no buffer tree from a net's global route) and run again with that net
  held (one to eleven nets a session). Why the resizer finds no tree in those routes was not traced.
- The ECO's placement check fails its padding test on the routed top's tiles, so the stage checks its own new
  and resized cells for overlaps instead.
- ECO sessions of one mode and corner write the same log name. Since commit 83c62ac each ended session's log and
  report are also kept under its number, but a failed session's log is still replaced by a later attempt's. The
  console log keeps every session's output.
- The ECO's ``DRT-1231`` retry holds a net that crosses the changed cells. That session's route took 63 min 48 s
  in E012 and 42 min 56 s in A009, against 27 and 18.5 min for the session before it. The cause of
  ``DRT-1231`` is read, not proven (the router takes access points once for each class of like instances).
- When a margin session fails, the ECO keeps a database below the 40 ps margin it aims at (E012a: +3.9 ps at SS,
  which P028 signed off). Sign-off, not the ECO, then judges it.

Top mend
--------

- The mend frees the nets of its new and resized cells and lets the router rip up others where its markers need
  it, as the route repair does: in G025 it rerouted 422 nets that it did not free. ``make eco-wires-mend-aed_top``
  holds those only to the mend's own list of them, which the mend writes by comparing each net's raw wire data;
  the check shows that no unlisted net changed, not that the reroutes were needed.
- The slew rule reads the mend's own extraction at 288 ps (the limit less 10%), and leaves nets whose driver the
  timing ECO can size up. In P035 the worst slew is 0.318 ns at SS, 1.6 ps under the limit, at ``place3092/A``,
  on one of those nets (a BUFx2 driver that the ECO did not size up).
- The port skew rule reads the latest arrival over the loaded corners, which is the slow corner's, and sizes up
  only the tree's leaf-span buffers; a port register that lies early, or late behind another buffer, is left to
  sign-off.

Builds and hand-off
-------------------

- Builds of one commit are not the same to the byte between calls. The tile's setup slack read +25.1 ps in A004
  and A007 and +25.8 ps in A006, at the same thread counts, with other runs beside each, and the cause was not
  traced.
- The plain SDC that ``make handoff`` writes for each mode, and the top's Liberty view, are checked by no tool.
- The grid DRC check leaves M1 and V1 out, and reads the tiles as their abstracts' pins.

Lane enable ECO
---------------

- The ECO has been routed only from release 1.2's route before its timing ECO (E014), not from the final
  database that ``make`` builds, and its timing ECO stopped on ``RSZ-3009`` in its first session. Every old
  combinational cell is ``dont_touch`` in the timing ECO, so an old path that fails hold there cannot take a
  buffer; spreading the new flops over the clock leaves (ff3cca1) removes the cause seen in E014, and has not run.
- Equivalence, structure and the frozen check passed only on a scratch configuration pointed at E014's routed
  database, not on a final ECO database.
- ``make plan-points`` checks its four requests presented in a reset only for a handshake at E1 + 4 or later,
  though they complete at E1 + 6 or E1 + 8, and has no point on owed B and R responses through ``rst_n``; the
  top bench checks those responses.
- The top bench does not judge a LANE_ENABLE value read between F + 2 and F + 4 (release 1.3).
