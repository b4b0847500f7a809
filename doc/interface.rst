Mantaro-AED interface guide
===========================

``aed_top`` decodes the 72-bit X-type syndrome of one [[144,12,12]] gross-code module in twelve min-sum lanes
and returns a 144-bit correction with its weight, the tag that came with the syndrome and a failure flag. You
program and observe it through an AXI4-Lite slave on ``aclk``, which the block derives from ``clk`` at half the
rate. This guide gives the ports, the registers and the outcome of every request, fully enough to verify the
block from. The arithmetic, the layer schedule, the latency budget and the reasons behind the reset scheme are
in the Mantaro-AED plan.

The figures are for the configuration that the ID register reports, with twelve lanes, twelve iterations and
N = 12 check-node units a tile. Where a figure depends on N, its formula is given as well. Edges are rising
``clk`` edges, numbered in order. An aclk edge is a ``clk`` edge at which ``aclk`` rises too.

This guide describes release 1.3, which adds the LANE_ENABLE register (section Lane enable) to release 1.2.
Table rows that are new in release 1.3 say so, and new paragraphs begin with "Release 1.3". With LANE_ENABLE
at its reset value 0xFFF, the block decodes, corrects and counts as release 1.2 did, but its register map
differs from release 1.2 in three points:

* ID reads revision 1, 0x010C0C0C instead of 0x000C0C0C.
* 0xAC is a defined register, LANE_ENABLE, which reads 0xFFF with OKAY and takes writes. In release 1.2 it was
  undefined, read 0 with SLVERR and refused writes with SLVERR. The undefined addresses are now 0xB0 to 0xFF.
* ``s_axi_wstrb[1]`` now selects LANE_ENABLE bits 11:8. In release 1.2 no strobe but bit 0 selected a field.

Ports
-----

Apply both resets after power-up. Until they have acted, no output has a defined value. The reset edges (F, E1,
A2 and so on) are defined under Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 7 33 33

   * - Port
     - Dir
     - Width
     - Clock
     - Description
     - During and after reset
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1,060 MHz in func mode, up to 100 MHz in shift mode
     - must run through both resets, because both synchronizers and ``aclk`` depend on it
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
     -
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
     -
   * - ``syn_valid``
     - in
     - 1
     - clk
     - a syndrome is presented in this cycle
     - ignored from F + 2 to E1 + 14
   * - ``syn_bits``
     - in
     - 72
     - clk
     - syndrome, bit c = 6i + j for check (i, j)
     - sampled only with ``syn_valid``
   * - ``syn_tag``
     - in
     - 8
     - clk
     - round tag, returned with the correction
     - sampled only with ``syn_valid``
   * - ``cor_valid``
     - out
     - 1
     - clk
     - high for exactly one cycle with each correction
     - 0 from F + 2 until the next correction
   * - ``cor_bits``
     - out
     - 144
     - clk
     - correction, bit q for qubit q (left half 0 to 71, right half 72 to 143)
     - not reset, and undefined while ``cor_valid`` is low
   * - ``cor_weight``
     - out
     - 8
     - clk
     - number of ones in ``cor_bits``
     - as ``cor_bits``
   * - ``cor_tag``
     - out
     - 8
     - clk
     - ``syn_tag`` of the syndrome that this correction answers
     - as ``cor_bits``
   * - ``cor_fail``
     - out
     - 1
     - clk
     - 1 when no enabled lane was consistent, in which case the correction and weight are those of the
       lowest enabled lane (release 1.3; lane 0 in release 1.2)
     - as ``cor_bits``
   * - ``axi_phase``
     - out
     - 1
     - clk
     - high in the clk cycle that ends with an aclk edge
     - keeps toggling through both resets
   * - ``s_axi_awaddr``
     - in
     - 8
     - aclk
     - write byte address, bits 1 and 0 ignored
     -
   * - ``s_axi_awvalid``
     - in
     - 1
     - aclk
     - write address valid
     -
   * - ``s_axi_awready``
     - out
     - 1
     - aclk
     - write address ready, always equal to ``s_axi_wready``
     - 0 from F + 1 to E1 + 3 of ``rst_n`` and from A2 to B4 of ``axi_rst_n``
   * - ``s_axi_wdata``
     - in
     - 32
     - aclk
     - write data
     -
   * - ``s_axi_wstrb``
     - in
     - 4
     - aclk
     - byte strobes. Bit 0 selects byte 0 of a register, and bit 1 selects LANE_ENABLE bits 11:8 (new in
       release 1.3). Bits 3 and 2 select nothing.
     -
   * - ``s_axi_wvalid``
     - in
     - 1
     - aclk
     - write data valid
     -
   * - ``s_axi_wready``
     - out
     - 1
     - aclk
     - write data ready
     - as ``s_axi_awready``
   * - ``s_axi_bresp``
     - out
     - 2
     - aclk
     - write response, OKAY (00) or SLVERR (10)
     - not reset, and undefined while ``s_axi_bvalid`` is low
   * - ``s_axi_bvalid``
     - out
     - 1
     - aclk
     - write response valid
     - 0 from A3 of ``axi_rst_n``. During ``rst_n`` an owed response stays up until it is accepted.
   * - ``s_axi_bready``
     - in
     - 1
     - aclk
     - write response ready
     -
   * - ``s_axi_araddr``
     - in
     - 8
     - aclk
     - read byte address, bits 1 and 0 ignored
     -
   * - ``s_axi_arvalid``
     - in
     - 1
     - aclk
     - read address valid
     -
   * - ``s_axi_arready``
     - out
     - 1
     - aclk
     - read address ready
     - as ``s_axi_awready``
   * - ``s_axi_rdata``
     - out
     - 32
     - aclk
     - read data
     - not reset, and undefined while ``s_axi_rvalid`` is low
   * - ``s_axi_rresp``
     - out
     - 2
     - aclk
     - read response, OKAY (00) or SLVERR (10)
     - as ``s_axi_rdata``
   * - ``s_axi_rvalid``
     - out
     - 1
     - aclk
     - read data valid
     - as ``s_axi_bvalid``
   * - ``s_axi_rready``
     - in
     - 1
     - aclk
     - read data ready
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in func mode, 1 in shift mode
     -
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in func mode, 1 in shift mode
     -
   * - ``scan_in``
     - in
     - 12
     - clk
     - scan chain inputs, chain k through tile k
     - unused until the chains are stitched
   * - ``scan_out``
     - out
     - 12
     - clk
     - scan chain outputs
     - 0 until the chains are stitched

The AXI4-Lite ports have no protection signals.

Port timing
-----------

=======================  ===============  ============================================
Ports                    Budget           Reference
=======================  ===============  ============================================
``syn_*``                input 425 ps     clk, from the mean clock arrival
``cor_*``                output 470 ps    clk, from the mean clock arrival
``axi_phase``            output 470 ps    clk, from the mean clock arrival
``s_axi_*``              755 ps each way  aclk, from the mean clock arrival
=======================  ===============  ============================================

The block sees ``clk`` and ``aclk`` as they arrive at its registers.

Clocks
------

``aclk`` is ``clk`` through a clock gate whose enable toggles every cycle, so an aclk period is normally two clk
cycles. The enable is held low for one extra cycle when the synchronized core reset is asserted and again when
it is released. Depending on the phase at that moment, this stretches one aclk period to three clk cycles, and
it never shortens one. ``aclk`` keeps running during both resets. In shift mode ``test_mode`` holds the gate
open, so ``aclk`` then equals ``clk``.

Run the AXI4-Lite master on ``clk`` and let it act only at aclk edges. ``axi_phase`` is high in the clk cycle
that ends with an aclk edge, so the master samples the slave's outputs at an edge that ends a cycle with
``axi_phase`` high and changes its own outputs just after it. Follow ``axi_phase`` in every cycle rather than
count cycles, because the release of the core reset leaves the phase of ``aclk`` unknown to you.

Syndrome and correction
-----------------------

Count edges from the edge n that samples ``syn_valid`` high.

* The overrun guard accepts the syndrome when the last accepted syndrome was sampled at edge n - 296
  (n - 3456/N - 8) or earlier. Otherwise it drops the syndrome and counts it in OVERRUNS.
* ``cor_valid`` rises at edge n + 297 (n + 3456/N + 9) and falls at the next edge, so you sample the correction
  at edge n + 298. The latency is 298 cycles (3456/N + 10) for every decode and every LANE_ENABLE value.
* ``cor_bits``, ``cor_weight``, ``cor_tag`` and ``cor_fail`` are valid only while ``cor_valid`` is high.
* The decode uses the PRIOR and SHIFT_k values that the register file holds after edge n. Each tile captures
  them when its decode starts and holds them until the decode ends.
* Release 1.3. The decode uses the LANE_ENABLE value that the register file holds after edge n in the same
  way. The top copies it at edge n + 1 and the decode keeps that copy to its end.
* At the peak rate, syndromes are sampled 296 edges apart and the corrections leave 296 edges apart, each with
  its own tag. Two decodes then overlap in the top for two cycles.

Among the enabled lanes that are consistent, the lowest weight wins, and the lowest lane wins a tie. Release
1.2 had every lane enabled, and release 1.3 lets you disable lanes (section Lane enable). The selection and the
lane arithmetic are given in the plan.

STATUS.BUSY, read with handshake edge E, is 1 exactly when a syndrome sampled at E would be dropped, which is for
E from n + 1 to n + 295 after a syndrome accepted at n. BUSY is 0 during the core reset and the warm-up after
it, although syndromes are ignored then. Until the reset acts at F + 2, BUSY shows the guard as before,
syndromes at F and F + 1 included.

Lane enable
-----------

Release 1.3. LANE_ENABLE holds one bit for each lane, and a decode runs only in the lanes whose bit is 1. The
top takes its copy of the register for each accepted syndrome as given above, so every decode sees one mask
from its start to its correction.

* A disabled lane's tile is not started. Its ``start`` pin stays low for that decode, so its idle clock gate
  stays closed.
* Only enabled lanes take part in the selection.
* If no enabled lane is consistent, ``cor_fail`` is 1, and ``cor_bits`` and ``cor_weight`` are those of the
  lowest enabled lane. Release 1.2 returned lane 0's, which is still the case whenever lane 0 is enabled.
* The correction is qualified when every enabled lane is done, so ``cor_valid`` rises at edge n + 297 and the
  latency is 298 cycles for every mask, with one lane enabled as with twelve. The decode interval stays 296
  edges, and the overrun guard and STATUS.BUSY do not depend on the mask.
* WIN_k and LANE_FAIL_k count only for enabled lanes, as given under Counters.

LANE_ENABLE can never be written to 0, so every decode has at least one lane that finishes and raises its done.
At 0xFFF every lane runs, and decodes, corrections and counts are those of release 1.2.

AXI4-Lite transfers
-------------------

The slave serves one write and one read at a time, and the two are independent. In this section edges are aclk
edges, and the master presents its request just after edge T0.

* The slave samples the request at T1, raises its ready for one cycle after T1, and the handshake completes at
  T2. A write takes effect at its handshake edge, and a read returns the register's value from before it. The
  response is valid from T2 and completes at T3 when the master's ready is high there.
* A write needs ``s_axi_awvalid`` and ``s_axi_wvalid`` high at the same edge. The slave raises no ready while
  only one of them is high, and it raises ``s_axi_awready`` and ``s_axi_wready`` together. Hold both valids
  until the handshake.
* While a response is owed, from its handshake to its response handshake, the slave raises no ready on that
  channel. A request that is waiting, or is presented by the first edge after the response handshake, completes
  at the second edge after it, so a channel carries at most one transfer every three aclk periods.
* A response holds its valid, code and data until the master's ready is sampled high.

================================================================  ==========================================
Access                                                            Outcome
================================================================  ==========================================
read of a defined register                                        value, RRESP OKAY (00)
read of an undefined address (0xB0 to 0xFF)                       0, RRESP SLVERR (10)
write to PRIOR or CONTROL                                         takes effect, BRESP OKAY
write to SHIFT_k with x <= 11 and y <= 5                          takes effect, BRESP OKAY
write to SHIFT_k with x >= 12 or y >= 6 and strobe 0 set          no change, BRESP SLVERR
write to LANE_ENABLE, merged value not 0 (new in release 1.3)     takes the merged value, BRESP OKAY
write to LANE_ENABLE, merged value 0 (new in release 1.3)         no change, BRESP SLVERR
write to a read-only register or an undefined address             no change, BRESP SLVERR
write to PRIOR, CONTROL or SHIFT_k with ``s_axi_wstrb[0]`` = 0    no change, BRESP OKAY
================================================================  ==========================================

In release 1.2 the undefined addresses began at 0xAC. Address bits 1 and 0 are ignored, so 0x0F reads PRIOR.
Bits of a register that the map does not define read as 0 and ignore writes, and the upper write data bits are
ignored too, so a SHIFT_k write with bit 7 set is legal. A write to PRIOR, CONTROL or SHIFT_k takes effect on
``s_axi_wstrb[0]`` alone, since their fields lie in byte 0, and the other strobes select nothing.

Release 1.3. A write to LANE_ENABLE takes effect on the bytes whose strobes are set. ``s_axi_wstrb[0]`` selects
bits 7:0 and ``s_axi_wstrb[1]`` bits 11:8, while ``s_axi_wstrb[3:2]`` and data bits 31:12 are ignored. The
merged value takes the selected bits from the write data W and the others from the register's old value V. A
merged value of 0 would leave no lane enabled, so such a write is refused with SLVERR and the register keeps V.
Any other merged value is taken with OKAY.

==================  ===================  ==========================================================
``wstrb[1:0]``      Merged value         Outcome
==================  ===================  ==========================================================
00                  V                    no change, BRESP OKAY (SLVERR if V = 0)
01                  {V[11:8], W[7:0]}    refused when W[7:0] = 0 and V[11:8] = 0, otherwise taken
10                  {W[11:8], V[7:0]}    refused when W[11:8] = 0 and V[7:0] = 0, otherwise taken
11                  W[11:0]              refused when W[11:0] = 0, otherwise taken
==================  ===================  ==========================================================

With LANE_ENABLE at 0x30F, for example, a write of 0 with strobe 0 alone leaves 0x300 (lanes 8 and 9) with
OKAY, while at 0x0FF the same write is refused. To move from lanes 0 to 7 (0x0FF) to lanes 8 to 11 (0xF00),
write both bytes at once, or write bits 11:8 first. V is 0 only after a scan load, and the same rule then
refuses a write with no strobe set.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 42 16 12

   * - Name
     - Offset
     - Access
     - Fields
     - Reset value
     - Reset by
   * - ID
     - 0x00
     - RO
     - [7:0] lanes (12), [15:8] N (12), [23:16] iterations (12), [31:24] revision (1, new in release 1.3; 0
       in release 1.2)
     - 0x010C0C0C (release 1.2: 0x000C0C0C)
     - constant
   * - CONTROL
     - 0x04
     - WO
     - [0] CLEAR, write 1 to clear every counter. Reads 0 with OKAY.
     - 0
     -
   * - STATUS
     - 0x08
     - RO
     - [0] BUSY
     - 0
     - ``rst_n``
   * - PRIOR
     - 0x0C
     - RW
     - [3:0] prior, 0 to 15
     - 4
     - ``axi_rst_n``
   * - SHIFT_k
     - 0x10 + 4k
     - RW
     - [3:0] x, 0 to 11, and [6:4] y, 0 to 5, for lane k = 0 to 11
     - x = k, y = k mod 6 (0x00, 0x11, ... 0x55, 0x06, ... 0x5B)
     - ``axi_rst_n``
   * - WIN_k
     - 0x40 + 4k
     - RO
     - [31:0] corrections won by lane k with ``cor_fail`` = 0
     - 0
     - ``rst_n``
   * - LANE_FAIL_k
     - 0x70 + 4k
     - RO
     - [31:0] decodes in which lane k was enabled (release 1.3) and not consistent
     - 0
     - ``rst_n``
   * - DECODES
     - 0xA0
     - RO
     - [31:0] corrections returned
     - 0
     - ``rst_n``
   * - FAILURES
     - 0xA4
     - RO
     - [31:0] corrections returned with ``cor_fail`` = 1
     - 0
     - ``rst_n``
   * - OVERRUNS
     - 0xA8
     - RO
     - [31:0] syndromes dropped by the overrun guard
     - 0
     - ``rst_n``
   * - LANE_ENABLE (new in release 1.3)
     - 0xAC
     - RW
     - [11:0] lane k enabled when bit k is 1. A write that would leave every bit 0 is refused.
     - 0xFFF
     - ``rst_n`` only, kept through ``axi_rst_n``

Counters
--------

The counters are 32 bits wide, wrap at 2^32 and live in the clk domain. A read takes all 32 bits at its
handshake edge.

* WIN_k, LANE_FAIL_k, DECODES and FAILURES count at the edge that raises ``cor_valid`` for the correction they
  concern. A failed decode counts in FAILURES and in the LANE_FAIL_k of every enabled lane, and in no WIN_k,
  so DECODES equals FAILURES plus the sum of WIN_k between clears, whatever the masks were.
* Release 1.3. Whether lane k was enabled for a decode is judged by the decode's own copy of LANE_ENABLE. A
  disabled lane never wins, so it counts in neither WIN_k nor LANE_FAIL_k for that decode.
* OVERRUNS counts at edge m + 1 for a syndrome sampled at edge m and dropped. Syndromes dropped on consecutive
  edges count once each.
* A CLEAR whose handshake is at aclk edge E takes effect at the next aclk edge E', normally E + 2 and E + 3 when
  that aclk period is stretched. Every counter is 0 after E'.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - write and read of one register, same handshake edge
     - the read returns the value from before the edge, and the write takes effect at it
   * - write and read of different registers, same handshake edge
     - both complete at that edge, each as if alone
   * - write address and write data valid from different edges
     - the slave waits for both, and the handshake completes at the aclk edge after the first one that samples both
       high
   * - new write while a B response is held back
     - waits, and completes at the second aclk edge after the B handshake. Reads go on meanwhile.
   * - new read while an R response is held back
     - waits in the same way. Writes go on meanwhile.
   * - PRIOR or SHIFT_k write with its handshake at edge n of a syndrome, or earlier
     - used by that decode
   * - PRIOR or SHIFT_k write with its handshake at n + 1 or later
     - not used by that decode, whose tiles hold what they captured, but by the next one
   * - LANE_ENABLE write with its handshake at edge n of a syndrome or earlier, which includes n - 1 when n is
       not an aclk edge (new in release 1.3)
     - used by that decode, which starts its tiles, selects its result and makes its counts with the new value
   * - LANE_ENABLE write with its handshake at n + 1 or later (new in release 1.3)
     - not used by that decode but by the next accepted one. A lane that the write enables is not started
       until then, and a lane that it disables finishes the decode and takes part in its selection and counts.
   * - LANE_ENABLE write refused during a decode (new in release 1.3)
     - no change, so the decode in flight and the next one both use the old value
   * - syndromes at the peak rate with a LANE_ENABLE write between them (new in release 1.3)
     - each correction, its ``cor_fail`` and its counts follow its own decode's mask, also in the two cycles in
       which the two decodes overlap in the top
   * - syndrome sampled less than 296 edges after the last accepted one
     - dropped and counted. The decode in flight, its tag and the guard's timing are unchanged.
   * - counter read while it counts
     - the value from before the handshake edge. An increment at that edge shows in the next read.
   * - CLEAR while a counter counts
     - increments at edges before E' are cleared, one at E' is lost, and later ones count. A read with its
       handshake at E or at E' returns the value from before the clear.

Release 1.3. A LANE_ENABLE write takes effect at its handshake edge, which is an aclk edge and so also a clk
edge. aclk edges fall on every second clk edge, and a period stretches only at the edges of the core reset,
when no syndrome is accepted. Around the edge n that accepts a syndrome, therefore, either n is an aclk edge
and the aclk edges beside it are n - 2 and n + 2, or n is not and they are n - 1 and n + 1. A write at n or at
n - 1 is used by that decode, and a write at n + 1 or n + 2 is not.

Resets
------

Each reset input is asserted asynchronously into a synchronizer on its own domain's clock, whose output is
retimed twice more before it reaches the logic. The edges below hold when the synchronizer resolves at the
first edge that samples the new level. When a reset pin changes close to a clock edge, it may resolve one edge
later, and every later edge of that reset then moves by one.

For ``rst_n``, F is the first edge that samples it low and E1 the first edge that samples it high again.

===================  ===========================================================================================
Edge                 What happens
===================  ===========================================================================================
F + 1                last edge at which ``cor_valid`` can rise, for a syndrome sampled at F - 296 or earlier.
                     Such a correction is driven in full. A handshake at F + 1 or earlier completes as usual, with
                     its response. A ready that the slave raises at F or F + 1 is withdrawn after F + 1, before
                     the next aclk edge, and completes no transfer.
F + 2                the core logic is reset. ``cor_valid`` falls, every counter is 0, and every decode whose
                     correction has not risen is abandoned.
F + 2 or F + 4       LANE_ENABLE is 0xFFF from the first aclk edge at which the core reset acts, F + 2 when an
                     aclk edge falls there and F + 4 otherwise (new in release 1.3). A LANE_ENABLE write with
                     its handshake at F or F + 1 completes with its response and is then overwritten.
F + 2 to E1 + 3      no ready is shown and no handshake completes. An owed B or R response stays up and completes
                     when the master accepts it. If an aclk edge falls at F + 1, the next one is at F + 4.
E1 + 3               last edge at which the reset acts
E1 + 4               first edge at which the slave can raise a ready. A request that waited through the reset
                     completes at E1 + 6, or at E1 + 8 when an aclk edge falls at E1 + 3 and the next at E1 + 6.
                     It gets its response, a write takes effect, and a read returns the values after the reset.
E1 + 15              first edge at which a syndrome is accepted
E1 + 16              first edge at which a syndrome is accepted whichever edge the synchronizer resolves at
===================  ===========================================================================================

A syndrome sampled at F or F + 1 meets the overrun guard as at any other edge, and the reset abandons its
decode and clears its count at F + 2. One sampled from F + 2 to E1 + 14 is ignored and not counted. PRIOR and
SHIFT_k keep their values through ``rst_n``. Hold ``rst_n`` low for at least 8 clk cycles.

AXI4-Lite allows a ready to be withdrawn before a handshake, and the master samples the readies only at aclk
edges, where a withdrawn ready is already low. A request that meets either reset therefore waits for ready.

Release 1.3. LANE_ENABLE does not keep its value through ``rst_n``. Every lane is enabled again after the reset,
and decodes in flight are abandoned as in release 1.2, whatever lanes they ran in. The first access after the
reset completes at E1 + 6 at the earliest, and a read of LANE_ENABLE there returns 0xFFF. If a lane must stay
out, write LANE_ENABLE again before you send the first syndrome. A write whose handshake comes at or before the
edge that accepts the first syndrome (E1 + 15 at the earliest) applies to that decode.

For ``axi_rst_n``, A1, A2 and so on are the aclk edges from the first that samples it low, and B1, B2 and so on
the aclk edges from the first that samples it high again.

===================  ===========================================================================================
Edge                 What happens
===================  ===========================================================================================
A3                   the slave is reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` fall and owed responses are
                     dropped, and PRIOR and SHIFT_k take their reset values. LANE_ENABLE keeps its value (new in
                     release 1.3). A ready that the slave raised at A2 is withdrawn at once, so no handshake falls
                     at A3 and the request waits.
A3 to B4             no ready is shown and no handshake completes
B6                   first handshake of a request that waited through the reset, with its response
===================  ===========================================================================================

Reset the AXI4-Lite master together with the slave and hold ``axi_rst_n`` low for at least 10 clk cycles.
Decoding goes on through ``axi_rst_n``. A decode in flight keeps the settings that its tiles captured, its
correction is returned, and the counters keep counting. A syndrome sampled at A3 or later is decoded with the
reset values of PRIOR and SHIFT_k.

Release 1.3. LANE_ENABLE keeps its value through ``axi_rst_n``, because it records which lanes of the hardware
may run rather than a setting of the software. A disabled lane stays out of every decode through the reset and
after it, and counts in no WIN_k or LANE_FAIL_k. The first access after the reset completes at B6 at the
earliest, and a read of LANE_ENABLE there returns the value from before the reset. When both resets overlap,
``rst_n`` sets LANE_ENABLE to 0xFFF.

Scan and test
-------------

In func mode ``test_mode`` and ``scan_en`` must be 0. In shift mode both are 1, the clock runs at up to 100 MHz,
and every scan flip-flop shifts from ``scan_in`` toward ``scan_out`` on ``clk``. The chains are stitched after
placement, and until then ``scan_out`` is 0.

After shift mode, apply both resets before the first access or syndrome, because a scan load leaves every scan
flip-flop at any value.

Release 1.3. LANE_ENABLE and the top's copy of it for the running decode are scan flip-flops, and a scan load
can leave either at 0, a value that no write can set. ``rst_n`` sets both to 0xFFF, and ``axi_rst_n`` alone
resets neither.
