Mantaro-AED interface guide
===========================

This guide gives what you see at the ports and registers of ``aed_top``, fully enough to verify the block from
it. The arithmetic, the layer schedule, the latency budget and the reset rules are in the Mantaro-AED plan.

Ports
-----

====================  ====  =====  ======  ================================================================
Port                  Dir   Width  Clock   Description
====================  ====  =====  ======  ================================================================
``clk``               in    1              core clock, 1,060 MHz in func mode, 100 MHz in shift mode
``rst_n``             in    1              core reset, active low, asynchronous assertion
``axi_rst_n``         in    1              AXI4-Lite reset, active low, asynchronous assertion
``syn_valid``         in    1      clk     a syndrome is presented in this cycle
``syn_bits``          in    72     clk     syndrome, bit c = 6i + j for check (i, j)
``syn_tag``           in    8      clk     round tag, returned with the correction
``cor_valid``         out   1      clk     high for one cycle with each correction
``cor_bits``          out   144    clk     correction, bit q for qubit q (left 0 to 71, right 72 to 143)
``cor_weight``        out   8      clk     number of ones in ``cor_bits``
``cor_tag``           out   8      clk     ``syn_tag`` of the syndrome that this correction answers
``cor_fail``          out   1      clk     no lane was consistent; the correction is lane 0's
``axi_phase``         out   1      clk     high in the clk cycle that ends with an aclk rising edge
``s_axi_*``                        aclk    AXI4-Lite slave, listed below
``test_mode``         in    1              0 in func mode, 1 in shift mode
``scan_en``           in    1              0 in func mode, 1 in shift mode
``scan_in``           in    12             scan chain inputs
``scan_out``          out   12             scan chain outputs
====================  ====  =====  ======  ================================================================

AXI4-Lite ports: ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[7:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``,
``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and ``s_axi_rready``. There are no protection signals.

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

The block sees clk and aclk as they arrive at its registers. The AXI4-Lite master runs on ``clk`` and acts only
on the clk edges that are aclk rising edges, which ``axi_phase`` marks: the master samples the slave's outputs
and changes its own at an edge that ends a cycle in which ``axi_phase`` is high.

Syndrome and correction
-----------------------

Count clock edges from the edge n that samples ``syn_valid`` high.

* The top accepts the syndrome when the previous accepted syndrome was sampled at edge n - 3456/N - 8 (n - 392
  at N = 9) or earlier. Otherwise it drops it and counts it in OVERRUNS. The first syndrome after ``rst_n``
  rises may be sampled at the 16th edge after the first edge that samples ``rst_n`` high. One sampled at the
  14th edge or earlier, or during a reset, is ignored and not counted. One at the 15th edge is accepted or
  ignored, depending on the edge at which the reset synchronizer resolves.
* The correction of an accepted syndrome is driven after edge n + 3456/N + 9 (n + 393 at N = 9), so you sample it at edge
  n + 3456/N + 10 (latency 394 cycles at N = 9). ``cor_valid`` is high for exactly that one cycle. The latency
  is the same for every decode.
* ``cor_bits``, ``cor_weight``, ``cor_tag`` and ``cor_fail`` are valid only while ``cor_valid`` is high.
* The decode uses the prior and the twelve shifts that the register file holds after edge n. A write that takes
  effect at edge n or earlier is used, and a later one is not.
* At the peak rate, syndromes arrive 3456/N + 8 cycles apart (392 at N = 9) and corrections leave as far apart, each with its own
  tag.

The check-node count N is read from the ID register.

AXI4-Lite transfers
-------------------

The slave handles one write and one read at a time, independently. All edges below are aclk rising edges.

* Write. When ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high at an edge, no B response is owed and no
  reset blocks the slave, it raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle. Both
  handshakes complete at the next edge E, which is where the write takes effect. ``s_axi_bvalid`` rises after
  E with the response, and stays high until ``s_axi_bready`` is sampled high. A master must hold both valids
  until both readies have been seen.
* Read. When ``s_axi_arvalid`` is high at an edge, no R response is owed and no reset blocks the slave, it
  raises ``s_axi_arready`` for one cycle. The handshake completes at the next edge E. ``s_axi_rdata`` gives the
  register's value from before edge E, and ``s_axi_rvalid`` stays high until ``s_axi_rready`` is sampled high.
* A write and a read that complete at the same edge are independent. If they name the same register, the read
  returns the value from before the write.
* A ready, once raised, completes its handshake even if a core reset begins at that edge, and the response is
  given. If the slave's own reset begins at that edge, the response is dropped with the rest of the slave's
  state.
* Address bits 1 and 0 are ignored. Bits of a register that the map does not define read as 0 and ignore writes.
* A byte whose strobe is 0 keeps its value. Every writable field lies in byte 0, so a write with
  ``s_axi_wstrb[0]`` = 0 changes nothing and responds OKAY.

==========================================================  ==========================================
Access                                                       Outcome
==========================================================  ==========================================
read of a defined register                                   value, RRESP OKAY (00)
read of an undefined address                                 0, RRESP SLVERR (10)
write to PRIOR or CONTROL                                    takes effect, BRESP OKAY
write to SHIFT_k with x <= 11 and y <= 5                     takes effect, BRESP OKAY
write to SHIFT_k with x >= 12 or y >= 6 (strobe 0 set)       no change, BRESP SLVERR
write to a read-only register or an undefined address        no change, BRESP SLVERR
write with ``s_axi_wstrb[0]`` = 0 to a writable register     no change, BRESP OKAY
==========================================================  ==========================================

During a core reset (``rst_n``) the slave raises no ready, owed B and R responses complete, and the registers
keep their values. During its own reset (``axi_rst_n``) the slave raises no ready, drops owed responses
(``s_axi_bvalid`` and ``s_axi_rvalid`` low), and PRIOR and the shifts return to their reset values.

Registers
---------

=============  =======  ======  ===================================================  ===========
Name           Offset   Access  Fields                                               Reset
=============  =======  ======  ===================================================  ===========
ID             0x00     RO      [7:0] lanes (12), [15:8] N, [23:16] iterations (12)   0x000C090C
                                                                                      at N = 9
CONTROL        0x04     WO      [0] CLEAR: write 1 to clear every counter; reads 0   0
STATUS         0x08     RO      [0] BUSY: a syndrome sampled now would be dropped    0
PRIOR          0x0C     RW      [3:0] prior, 0 to 15                                 4
SHIFT_k        0x10+4k  RW      [3:0] x (0 to 11), [6:4] y (0 to 5), k = 0 to 11     (k, k mod 6)
WIN_k          0x40+4k  RO      corrections won by lane k with ``cor_fail`` = 0       0
LANE_FAIL_k    0x70+4k  RO      decodes in which lane k was not consistent           0
DECODES        0xA0     RO      corrections returned                                 0
FAILURES       0xA4     RO      corrections returned with ``cor_fail`` = 1           0
OVERRUNS       0xA8     RO      syndromes dropped by the overrun guard               0
=============  =======  ======  ===================================================  ===========

CONTROL reads as 0 and answers OKAY. Addresses 0xAC to 0xFC are undefined.

Counters
--------

The counters are 32 bits, wrap at 2^32, and live in the core clock domain. ``rst_n`` clears them and
``axi_rst_n`` does not.

* WIN_k, LANE_FAIL_k, DECODES and FAILURES count at the clk edge that raises ``cor_valid`` for the correction
  they concern.
* OVERRUNS counts at edge n + 1 for a syndrome sampled at edge n and dropped.
* A CLEAR written at handshake edge E takes effect at the next aclk edge. Every counter is 0 after that edge.
  An increment due at that same clk edge is lost, and one at a later edge counts.
* A read returns the counter's value from before the handshake edge.

Shift and prior
---------------

Each tile captures its shift and the prior when its decode starts, and holds them for the decode. A write to
PRIOR or SHIFT_k during a decode affects only later decodes. The rule for a write at the start of a decode is
given above under Syndrome and correction.

Scan and test
-------------

In func mode ``test_mode`` and ``scan_en`` must be 0. In shift mode both are 1, the clock runs at 100 MHz, and
every scan flip-flop shifts from ``scan_in`` toward ``scan_out`` on ``clk``. The chains are stitched after
placement; until then ``scan_out`` is 0.

