Mantaro-AED design review
=========================

The plan was reviewed against the requirements before the RTL was written, by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. Each row below is a fault that a case showed, with the fix that the
plan now carries and the test or run in this repository that covers it. Rows S1 to S3 come from a second
reading of the plan, S4 from the tile-level bench, N1 to N3 from a review of the change to N = 12, I1 to I4
from a reading of the RTL against the plan for the interface guide, and H1 and H2, in section Resets and
handshakes, from a reading of the RTL against the requirements after release 1.2. Rows L1 to L5, in section Lane enable ECO,
come from a review of release 1.3's lane enable change.

====  ==============================================================  ========  ==========================================  ==============================
ID    Failing case                                                    Severity  Fix                                         Covered by
====  ==============================================================  ========  ==========================================  ==============================
R1    Messages kept from the previous decode. After a decode, a       high      The load cycle sets every stored minimum,   bench run r1_sequence; model
      check with syndrome 0 holds minima 7 and 7, so the next                   index and sign to zero together with the    test of a zero syndrome after
      decode subtracts +5 on every edge. A zero syndrome then                   posteriors.                                 a high-weight decode
      returned all 144 bits set, which passes the syndrome check.
R2    No phase of aclk at the boundary. The reset synchronizer        high      Output ``axi_phase``, registered on clk,    bench runs axi_phase0 and
      leaves the first aclk edge uncertain by one clk cycle, so a               high in the clk cycle that ends with an     axi_phase1
      master on the wrong phase drops awvalid early or writes twice.            aclk rising edge, with a 470 ps budget.
R3    The idle clock gate opened only on the tile's own control, so   medium    Input stage and busy flag on the free       every bench run (each lane's
      a start at an idle tile was lost and a stale correction left              clock; the idle gate opens on busy, on a    result enters the selection);
      with the new tag.                                                         start at the pins or on reset.              first decode after each reset
R4    aclk stopped during ``rst_n``, so a B response held against     high      aclk never stops while clk runs. The slave  bench run reset_core with B
      back-pressure was presented twice, and ``axi_rst_n`` could                raises no ready during ``rst_n`` and         and R held; reset_both
      pass with no aclk edge.                                                   completes owed responses.
R5    Synchronous resets behind closed gates: register file,          medium    Each domain's synchronized reset is ORed    four-state reset simulation;
      counters and idle tiles saw no edge during reset, and a clear             into every gate enable of its domain, and   gate-level simulation from
      missed every idle counter.                                                the clear into the counters' gate.          random starts; bench run
                                                                                                                            counters
R6    One tag register at the peak rate: correction k could leave     medium    The tag travels with its decode in two      bench run workload at exactly
      with tag k+1, since the latency exceeds the interval.                     registers, loaded at start and at finish.   the minimum interval
R7    One saturation cannot give both the 5-bit posterior update      medium    Two limits: plus or minus 15 for the        model tests of both limits;
      and the 3-bit minima; with prior 15 the first minimum is                  update, magnitude clipped to 7 for the      bench run priors (0, 11, 15)
      either 15 or wrong.                                                       search; scaled minima are stored.
R8    A tile outline at 62% of the first placed area leaves no room   high      Side sqrt(1.17 A / 0.62), confirmed on a    routed tile run before RTL
      for scan, clones, tree and repair, which add 8 to 24%.                    routed full-size tile before freeze.        freeze; utilization check
R9    The prior register feeds 144 loads a bit, each shift bit about  medium    Both are replicated from placed timing, or  fanout check after placement
      216, against the 24-sink limit.                                           decoded through logic gates first.
R10   An IR split of 1% tile and 2% top put the margin where it is    medium    0.5% in the tile and 2.5% in the top, with  ``signoff run`` ir at both
      not needed; the top fed from M9 bumps measured up to 2.7%.                bumps at most 50 um apart per rail.         levels with the bump sources
R11   A one-cycle correction multiplexer from column 0 to the east    medium    A register at the spine's centre; latency   placed and routed timing of
      end was estimated at 820 to 900 ps at SS.                                 3456/N + 10 against 3456/N + 12.             aed_top at SS
S1    A reset synchronizer with asynchronous-reset flip-flops         high      Two plain flip-flops follow each            bench runs reset_core,
      asserts its output at any time in the cycle. Asserting                    synchronizer, and every synchronous reset,  reset_axi and reset_both; the
      ``rst_n`` just before an aclk edge with a write handshake                 ready block and gate enable comes from the  timed reset paths in both
      under way let the master finish it while the slave ignored                last one, so assertion is timed too.        modes
      it, so no B response came; a shift register could reset
      bit by bit on different edges.
S2    A core reset that "sets the phase" of the aclk enable to 1      high      The reset sets the enable to 0, which can   bench assertion in every run:
      can give two aclk edges 943 ps apart while the slave works,               only lengthen a period, and the aclk gate   ``axi_phase`` never high in two
      and ORing the reset into the aclk gate ran aclk at 1,060 MHz              is left out of the reset OR.                consecutive cycles
      through the reset.
S3    No time was given from reset release to the first syndrome.     medium    The first syndrome may be sampled at the    bench run reset_core: a
      The syndrome port has no ready, so a round sent right after               16th clk edge after the first edge that     syndrome at exactly that edge,
      ``rst_n`` rose was lost without a count, and blocks could                 samples ``rst_n`` high; the integration     and one earlier
      disagree.                                                                 notes state it.
S4    The plan said that a tile's outputs hold until the next         low       The plan states that a reset abandons the   tile bench run reset (outputs
      ``done``. A reset held through a decode cleared them and then             decode without a ``done`` and that the      judged from two edges after
      let ``corr`` and ``weight`` change while ``rst_n`` was still              outputs carry no defined value until the    release); run reset_hold: no
      low. The top reads them only at ``done``, so nothing reaches              next ``done``. The RTL is unchanged.        ``done`` until the first decode
      the ports.                                                                                                            after the reset, which must end
                                                                                                                            on time and be correct
N1    At N = 12 every partition lookup returned -1, because the       high      The generator emits N = 12 as well, with    model unit tests of every
      generator wrote tables for 6, 8 and 9 only. The read network              the other tables unchanged, and             table; run S004 at N = 7
      and finish indexed out of range and synthesis folded the                  elaboration stops at a size without a       (synthesis and both benches
      datapath to constants, so a cell count at 12 was wrong.                   table.                                      stop)
N2    The top-level bench's start-up accepted only N = 6, 8 or 9      medium    The bench accepts any N that divides 72     bench at N = 12 (all runs);
      from the ID register, and the top's scan self-test expected               within 6 to 12, and the self-test counts    top scan self-test on the
      exactly 3,336 tile flops, so both failed at any other size.               the tile's flops in its final netlist.      N = 12 netlists
N3    The 72.9 um outline, derived for N = 9, would hold N = 12 at    high      The side is derived again from the          routed tile's utilization and
      67 to 68%, and the top's die and bump array follow from it.               synthesised area and the growth measured    the outline goal; the top's
                                                                                on the routed N = 9 tile (16%): 76.41 um.   floorplan and bump report
I1    The plan said that the slave completes no handshake while a     low       Replaced by the fix of H1, which makes the  as H1
      reset that blocks it lasts. A ready raised at the aclk edge at            RTL do what the plan said.
      which the synchronized ``rst_n`` rises completes its handshake
      at the next aclk edge, up to three clk cycles later and inside
      the reset, and the transfer ends with its response. Under
      ``axi_rst_n`` such a handshake gets no response.
I2    The plan said that every synchronous reset comes from the       low       The plan states the two extra edges. A      ``make plan-points``: all
      synchronizer's last plain flip-flop. The tiles take the core              ``done`` in those edges meets a selector    twelve tile resets two edges
      reset through two more registers, one a column in the top and             already in reset, and the top opens its     behind the top's at both ends;
      one in the tile's input stage, so they enter and leave reset              syndrome input 11 edges after its own       bench run reset_core (syndrome
      two clk edges after the top.                                              reset ends. The RTL is unchanged.           at the 16th edge decoded)
I3    The plan said that the tag travels in two registers, loaded at  low       The plan names one tag register copied at   ``make plan-points``: three
      start and at finish. ``cor_tag`` copies the start register at             every edge and gives the edge of the        syndromes 296 edges apart,
      every edge, so it changes between corrections. At the peak                earliest reload. This replaces the fix of   each tag right; bench run
      rate the next start reloads that register at the edge that                R6. The RTL is unchanged.                   workload (24 tags at the peak
      raises ``cor_valid``, which still copies the old tag.                                                                 rate)
I4    The plan said that the core reset ends at most 6 clk edges      low       The plan gives the last edge at which each  ``make plan-points``: four
      after the first edge that samples ``rst_n`` high, and the                 reset acts, in the top and in the tiles.    release phases, waiting write
      slave's own reset at most 6 aclk edges after the first aclk               The RTL is unchanged.                       at the 6th or 8th edge after
      edge that samples ``axi_rst_n`` high. The core reset acts for                                                         the release, waiting read at
      the last time at the 3rd such edge, or the 4th when the                                                               the 6th aclk edge; bench run
      synchronizer resolves late, and in the tiles two edges later.                                                         reset_core
      The slave's own reset acts for the last time at the 3rd aclk
      edge.
====  ==============================================================  ========  ==========================================  ==============================

Cases that were worked through and held: the twelve conflict offsets, partitions with a trivial stabilizer at
N = 6, 8, 9 and 12, the Z-type wiring against H_Z on 200 random errors, the selector's ties and its no-consistent-lane
case, the pin count on the tile edge, the spine's track count at 15 um, the port budgets against the mean clock
arrival, and the hold-buffer share.

Lane enable ECO
---------------

The plan of the lane enable change in release 1.3 (plan, sections Lane enable and Lane enable ECO) was reviewed
against the requirements and the design as built in release 1.2, and each finding was checked against the RTL.
The plan was then fixed as below.

====  ==============================================================  ========  ==========================================  ==============================
ID    Failing case                                                    Severity  Fix                                         Covered by
====  ==============================================================  ========  ==========================================  ==============================
L1    The per-decode copy of LANE_ENABLE had no reset. After          medium    The core reset sets the copy to 0xFFF.      four-state reset simulation of
      power-up it is unknown, so the done qualifier, ``cor_valid``                                                          the ECO netlist; scan shift
      and the counters' gate enable go unknown from E1 + 4 and the                                                          simulation of the ECO netlist:
      four-state check fails. After a scan shift that leaves the                                                            a scan load of all zeros
      copy at 0x000, the qualifier is true at every edge, so                                                                followed by ``rst_n``, alone
      ``cor_valid`` stays high from E1 + 7 and a failed decode is                                                           and with ``axi_rst_n``, and
      counted in every cycle until the first accepted syndrome                                                              ``cor_valid`` low until the
      reloads the copy.                                                                                                     first correction
L2    With LANE_ENABLE reset by ``axi_rst_n``, a reset of the         medium    LANE_ENABLE is reset by ``rst_n`` only and  bench run
      AXI4-Lite domain alone enabled again a lane that had been                 keeps its value through ``axi_rst_n``. The  ``+test=lane_reset_axi``:
      taken out at test. A syndrome accepted before the register was            core reset opens the register's clock       ``axi_rst_n`` alone in
      written again, about 16 clk cycles after the shortest reset,              gate.                                       mid-traffic with a lane
      was decoded with the faulty lane, which could win with                                                                disabled, which is never
      ``cor_fail`` = 0 and count in its WIN_k.                                                                              started and never counted
L3    The ``[frozen]`` placement check rejected the ECO as planned.   medium    Fillers are excepted by pattern, with the   the ECO configuration's frozen
      The new cells replace fillers, each of them a removed start               reason. Every start cell is ``dont_touch``  check; its goals on cells
      cell, and the timing ECO resizes old cells on paths below its             during the ECO, and a failing path through  added and removed
      40 ps aim (``cor_tag[1]`` at +25.3 ps in A009, the consistent             an old cell is fixed in the patch. The
      path, the AXI4-Lite read path), which the legalizer then                  cell goals count logic cells only.
      moves.
L4    Sign-off takes each tile instance's power from the tile's own   medium    The tile gets a second power figure from a  the tile's idle power run
      run, so the top's power_mw would read about 86.3 mW (A009)                workload with start held low. The six-lane  (start held low); the ECO's
      with six lanes disabled as with twelve, and a power goal on it            power is computed from the top's own        six-lane power goal
      is either vacuous or fails.                                               logic, six busy and six idle tiles, and
                                                                                the ECO's power goal is stated on it.
L5    The statement that the block at 0xFFF behaves as release 1.2    medium    The plan and the interface guide state the  bench run
      was false. 0xAC reads 0xFFF with OKAY instead of 0 with                   three differences, and the undefined        ``+test=lane_registers``:
      SLVERR, a write there gets OKAY, and ``s_axi_wstrb[1]``                   addresses start at 0xB0. The guide's        reads and writes of 0xAC and
      selects bits 11:8. The release 1.2 bench lists 0xAC as                    tables and the bench's address lists        of 0xB0 to 0xFF, strobe cases
      undefined and fails.                                                      change with them.                           on bits 11:8
====  ==============================================================  ========  ==========================================  ==============================

The all-zero copy of L1 is made by a scan load in the scan shift simulation, not forced by the testbench,
because the sign-off bench also runs on netlists and cannot use hierarchical references. L1's two checks are
``make reset-xcheck-lane-enable`` and ``make scan-shift-lane-enable``, and L4's idle tile power comes from
``signoff/aed_tile_idle.toml`` (run P030).

Cases that were worked through and held:

* a mask write at the accept edge and at the aclk edges on either side of it, and a write during a decode
  (bench run +test=lane_timing)
* one lane, six lanes, lanes 4 to 7 only at a latency of 298 cycles, lane 0 disabled, and the fallback to the
  lowest enabled lane when no enabled lane is consistent, with its counts (bench run +test=lane_masks)
* ``rst_n`` alone in mid-decode with lanes disabled, with the fix of L1, and the first access after it (bench
  run +test=lane_reset_core)
* the all-zero write judged on the merged value, and masking only the top bit of the selector's key
* one copy at the peak rate, as for the tag, and the copy from aclk to clk
* scan shift and test mode
* one added gate on the consistent path, which is at +40.0 ps in A009, and the start path to column 5 within
  its 550 ps budget, to be judged in flat timing
* about 30 new hold buffers, and about 300 to 400 new cells against the top's estimate

Resets and handshakes
---------------------

====  ==============================================================  ========  ==========================================  ==============================
ID    Failing case                                                    Severity  Fix                                         Covered by
====  ==============================================================  ========  ==========================================  ==============================
H1    A ready raised at the last aclk edge before a reset took hold   high      The ready ports and the handshakes are      bench runs reset_core and
      completed its handshake at the next aclk edge, inside the                 qualified by a copy of the synchronized     reset_axi (a CLEAR write and
      reset: F + 2 or F + 4 under ``rst_n``, A3 under ``axi_rst_n``.            core reset and by the slave's own reset,    reads in both aclk phases, a
      A write was acknowledged and lost, or taken without a                     so a request that meets a reset waits and   CLEAR behind a PRIOR write),
      response, and a read returned values from before the reset.               completes after it. The copy is outside     lane_reset_core and
      The requirements allow no port to accept a transfer while the             the scan chains, so that its path to the    lane_reset_axi (LANE_ENABLE);
      logic behind it is in reset.                                              ports takes no hold buffer for a scan       ``make plan-points``
                                                                                input.
H2    Release 1.3: with both resets asserted from power-up, the aclk  medium    LANE_ENABLE also takes 0xFFF at an aclk     ``make reset-xcheck-lane-
      enable has no known value in a four-state simulation, so aclk             edge in the three clk cycles after the      enable-rtl`` (fails with the
      has no known edge while the core reset holds and LANE_ENABLE              core reset, unless a write handshake falls  patch that lacks it)
      is never reset there. ``cor_valid`` is unknown from the first             there. aclk's first known edge falls in
      accepted syndrome. No reset of the enable can help without                them. In silicon the register is 0xFFF
      stopping aclk, because with constant inputs every register of             already, and no handshake falls earlier.
      such a simulation goes from unknown to a value that it then
      keeps.
====  ==============================================================  ========  ==========================================  ==============================
