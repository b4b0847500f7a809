Mantaro-AED plan
================

Mantaro-AED decodes the 72-bit X-type syndrome of one [[144,12,12]] gross-code module with twelve layered
normalized min-sum lanes and returns the lowest-weight correction that is consistent with the syndrome. Each
lane runs in its own tile (``aed_tile``) under its own cyclic shift of the 12x6 qubit torus, so the fixed layer
order meets the parity checks in a different order in every lane. The top (``aed_top``) broadcasts the syndrome,
selects the result, and holds the AXI4-Lite registers. The block is a hard macro on ASAP7 at 1,060 MHz, about
316,000 placed cells, with no SRAM.

Release 1.3 adds a register, LANE_ENABLE, that takes lanes out of the ensemble. It is made as an ECO on the
routed top of release 1.2.1, which is release 1.2 with the reset handshake mend, and the tile does not change
(sections Lane enable and Lane enable ECO).

This page is the specification. The ports and registers, with every outcome that a test needs, are in the
Mantaro-AED interface guide. The Z-type wiring and the board-level rules are in the integration notes.

Code
----

The parity-check matrix is H = [A | B] with A = x^3 + y + y^2 and B = y^3 + x + x^2 on the torus with
l = 12 and m = 6.

* Check (i, j), with i in 0..11 and j in 0..5, has index c = 6i + j and is syndrome bit ``syn_bits[c]``.
* Left qubit (i, j) has index q = 6i + j, and right qubit (i, j) has index q = 72 + 6i + j. Correction bit q
  is ``cor_bits[q]``.
* The six edges of check (i, j), in order, are L(i+3, j), L(i, j+1), L(i, j+2), R(i, j+3), R(i+1, j) and
  R(i+2, j), with i taken mod 12 and j mod 6. The order decides the minimum index and its ties.

Every check has weight 6 and every qubit is in three checks.

Shifts
------

Lane k holds a shift (x_k, y_k) with x_k in 0..11 and y_k in 0..5. The lane decodes the shifted syndrome
s'(i, j) = s(i + x_k, j + y_k) and unshifts its decision e' as e(h, i, j) = e'(h, i - x_k, j - y_k), where h
selects the left or right half. The shift is a symmetry of H, so H e' = s' exactly when H e = s, and the weight
is unchanged.

The reset shifts are (k, k mod 6) for lane k, and the reset prior is 4. In a run of the reference model on 60
random errors of weight 7 to 12 (seed 5), the ensemble returned a consistent correction for 46 at prior 4, 44
at prior 3 and 5, and 19 at prior 8, against 37, 35, 39 and 11 for lane 0 alone. At higher priors the largest
message, 5, can no longer turn a posterior negative, and the lanes stop differing. Lane 0 is at (0, 0), so the
fallback correction is that of the unshifted decoder. From release 1.3 this holds while lane 0 is enabled.

Layers
------

``CHECK_UNITS`` (N) in ``aed_pkg`` sets the number of check-node units per tile. It must divide 72, which
leaves 6, 8, 9 and 12 in the specification's range. N is 12, the size in that range that comes nearest the
estimate of 25,000 cells a tile. The first synthesis of the tile (standard mapping, SS, LVT) gave 18,161 cells
at N = 6, 19,771 at N = 8, 20,446 at N = 9 and 23,025 at N = 12. A larger N also shortens the decode, to 296
cycles at N = 12. Elaboration stops at a size for which the generator has no table. At N = 12 the routed
block holds about 307,000 placed cells without taps (24,345 in each tile and 14,641 in the top), 3% under the
estimate of 316,000, and the top is 8% under its estimate of 16,000.

A layer is a set of N checks whose supports are disjoint. Two checks conflict when their offset is one of the
twelve differences of the terms of A or of B. The 72/N layers are processed in the order of the partition's
lists, first to last, in every iteration. Unit u of layer L processes the check at position u of the layer's
list.

The partition must also have a trivial stabilizer: no nonzero translation may map every layer onto itself,
otherwise two lanes whose shifts differ by that translation would run the same schedule. The partitions for
N = 6, 8, 9 and 12 come from a seeded random search in ``model/partition.py``, which writes
``model/partition.json`` and the RTL package ``aed_layers_pkg``. At N = 12 the search is not limited to coset
partitions: the third restart gave one with a trivial stabilizer.

Arithmetic
----------

All values are integers. A posterior is a 5-bit two's-complement register that holds -15 to +15, and -16 never
occurs. The stored message of a check is 15 bits: two 3-bit scaled minima (min1s, min2s), the 3-bit index of
the first minimum (idx) and six signs.

Load. In the cycle after start, every posterior is set to +prior and every stored message to zero (both minima,
the index and the signs). No message of one decode reaches the next.

Check update. For check c' of the shifted frame, with edges q0 to q5:

#. The old message on edge e is min2s when e = idx and min1s otherwise, negated when sign e is 1.
#. Q(e) = sat15(P(qe) - old(e)), where sat15 clamps to -15..+15.
#. The search magnitude is mag(e) = min(abs(Q(e)), 7). The sign bit sgn(e) is 1 when Q(e) < 0.
#. min1 is the smallest magnitude, idx the lowest edge that holds it, and min2 the smallest magnitude over
   the other five edges, so min2 = min1 on a tie.
#. The parity is s'(c') XOR sgn(0) XOR ... XOR sgn(5). The new sign on edge e is the parity XOR sgn(e).
#. Scaling by 3/4 truncates toward zero: min1s = (3 min1) >> 2 and min2s = (3 min2) >> 2. Magnitudes 0 to 7
   scale to 0, 0, 1, 2, 3, 3, 4 and 5. The scaled minima are stored.
#. The new message on edge e is min2s when e = idx and min1s otherwise, negated when its new sign is 1.
#. P(qe) = sat15(Q(e) + new(e)).

The two limits are separate on purpose. Q saturates at plus or minus 15 for the posterior update, and only the
search magnitude is clipped to 7, so that 3-bit minima never wrap.

Decision. After twelve iterations, bit q of the decision is 1 when P(q) < 0, so a posterior of zero decides 0.
The lane is consistent when H e' = s', and its weight is the number of ones (0 to 144, 8 bits). A prior of 0
keeps every message and posterior at zero and returns the zero correction.

Selection. Among the consistent lanes, the lowest weight wins, and the lowest lane wins a tie. The correction
and weight are the winner's, and ``cor_fail`` is 0. If no lane is consistent, ``cor_fail`` is 1 and the
correction and weight are lane 0's. Release 1.3 applies both rules to the enabled lanes only, so the fallback
is the lowest enabled lane (section Lane enable).

Tile
----

Each tile holds its own copy of the decoder state in flip-flops.

==================  =============================================================================================
Unit                Contents
==================  =============================================================================================
input stage         registers for start, syndrome, shift and prior at the pins, on the free-running clock; the
                    shift and prior are captured at start and held for the decode, with the busy flag
shifter             two-dimensional cyclic shift of the syndrome, one pipeline stage
posterior file      144 x 5-bit saturating registers, each written from its three checks' units
message ring        72 x 15 bits in 72/N layer slots; the ring advances once per layer, so the current layer's
                    messages are always at its head
read network        6N posterior read multiplexers of 72/N inputs, selected by the layer state
check-node units    N units: subtract, saturate, two-minimum search, sign product, scale, add, write back
finish              hard decision, syndrome check and weight in the shifted frame, unshift, output registers
control             phase (0 to 3), layer (0 to 72/N - 1) and iteration (0 to 11) counters, done, gate enables
==================  =============================================================================================

A layer takes exactly four cycles: read and subtract, minimum search, scale and add, and write-back. The next
layer reads only after the write-back, because consecutive layers share qubits. Every extra stage would cost
12 x 72/N cycles, so long paths are cut inside these four stages.

Tile timing. The tile samples ``start`` at clock edge m, together with ``syn_bits``, ``shift_x``, ``shift_y``
and ``prior``. Edge m + 1 loads the posteriors and the shifted syndrome. Layer g (g = 0 to 12 x 72/N - 1, over
all iterations) writes back at edge m + 4g + 5. The finish takes two edges, and the output registers load at
edge m + 3456/N + 3 (m + 291 at N = 12). ``done`` is high for the one cycle after that edge, and ``corr``,
``consistent`` and ``weight`` hold their values until the next ``done``. A ``start`` that arrives while the tile
is busy is ignored; the top never sends one. A reset during a decode abandons it without a ``done``, and the three
outputs carry no defined value from the reset until the next ``done``, because the top reads them only at
``done``.

The layer state selects every posterior read multiplexer and every posterior write select, which is several
hundred loads. It is held in replicated registers, each copy driving at most 24 sink pins counted through
buffers and inverters, and the copies carry keep attributes so that synthesis keeps them apart. The same rule
applies to the reset, load, phase, prior and shift registers. The number of copies and their grouping follow
placed timing.

Top
---

==================  =============================================================================================
Unit                Contents
==================  =============================================================================================
syndrome input      input register at the west end, then one broadcast register that drives all twelve tiles;
                    from release 1.3 also the per-decode copy of LANE_ENABLE and a start gate for each tile
overrun guard       drops and counts a syndrome that arrives before the tiles are free, from the fixed occupancy
tag pipeline        one tag register, loaded at start and copied to ``cor_tag`` at every edge
selector            two-stage compare tree over (consistent, weight, lane), then a one-hot AND-OR multiplexer of
                    the 144-bit corrections along the spine, registered at the spine's centre and at the output
AXI4-Lite slave     8-bit byte address, 32-bit data, one write and one read in flight
register file       ID, control, status, prior, twelve shifts, LANE_ENABLE (release 1.3); counters in the core
                    clock domain
clock and reset     aclk enable and gate, ``axi_phase``, reset synchronizers, scan and test-mode distribution
==================  =============================================================================================

Latency and interval
--------------------

Count clock edges from the edge n that samples ``syn_valid`` high.

=======  =====================================================
Edges    Stage
=======  =====================================================
1        top input register (edge n)
1        broadcast register and tag register (n + 1)
1        tile input register (n + 2)
1        shift, load of posteriors and messages (n + 3)
288      72 layers at N = 12 (n + 4 to n + 291)
2        finish: check, weight, unshift, tile output register
2        compare tree
2        spine multiplexer: centre register, output register
298      total; ``cor_valid`` is high after edge n + 297
=======  =====================================================

A receiver samples the correction at edge n + 298, so the latency is 3456/N + 10 cycles (298 at N = 12)
against the specification's 3456/N + 12 (300). It is the same for every decode.

A decode occupies the tiles for 3456/N + 8 cycles (296 at N = 12). The top accepts a syndrome sampled at edge n
when the previous accepted syndrome was sampled at edge n - 3456/N - 8 or earlier. It drops an earlier one, which does not
disturb the decode in flight, and counts it in OVERRUNS. Because the latency exceeds the interval, two decodes
overlap in the top for two cycles, and each top register that belongs to a decode travels with it. The tag is
held in a single register instead, which the next accepted syndrome reloads at edge n + 3456/N + 9 (n + 297) at
the earliest. That is the edge at which ``cor_tag`` copies the old tag for the correction.

A decode uses the prior and shift values that the register file holds after edge n. A register write that
takes effect at edge n or earlier is used, and one that takes effect later is not. From release 1.3 the same
holds for LANE_ENABLE.

Clocks
------

=====  ===================  ============================================================
Mode   Clocks               Case analysis
=====  ===================  ============================================================
func   clk 0.943 ns;        ``test_mode`` = 0, ``scan_en`` = 0
       aclk 1.886 ns
shift  clk 10 ns            ``test_mode`` = 1, ``scan_en`` = 1; every scan flop on clk
=====  ===================  ============================================================

``aclk`` is ``clk`` through an integrated clock gate whose enable register toggles every cycle, so it rises on
every second ``clk`` edge. The SDC creates it as a generated clock named ``aclk`` on the gate's output, divided
by two from ``clk``. Paths between the two clocks are synchronous and timed, and no synchronizer stands
between them. In shift mode ``test_mode`` holds the gate open.

The enable register is set to 0 in the first cycle in which the synchronized core reset is seen asserted, and
again in the first cycle in which it is seen released. Otherwise it toggles. Setting it to 0 can only lengthen
an aclk period, to three clk cycles, never shorten it. The aclk gate is therefore left out of the rule that
ORs a domain's reset into its gate enables, and aclk keeps running through every reset. ``axi_phase`` is a
registered copy of the enable, high in the clk cycle that ends with an aclk rising edge, because the release of
the core reset leaves the phase of aclk unknown to the master.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous inputs. Each enters a synchronizer of two flip-flops with an
asynchronous reset, clocked by its own domain's clock, followed by two plain flip-flops on the same clock. In the
top, every synchronous reset, ready block and gate enable is taken from the last plain flip-flop or a copy of it,
so that the assertion is timed as well as the release. A reset therefore reaches the top's logic two or three edges
after the pin falls and four or five edges after it rises. The AXI4-Lite ready ports are qualified by the slave's
own synchronized reset and by a copy of the core reset's last flip-flop, which takes the same input and so asserts
and releases at the same edges. The copy drives nothing else, because its path from a clk edge must reach the ready
ports within one clk cycle less their 755 ps budget. The tiles take the core reset through two more registers, one
for each column in the top and one in the tile's input stage, so they enter and leave reset two clk edges after the
top. The synchronizers, the core reset's copy for the ready ports and the aclk enable are outside the scan chains.
The flip-flops behind them use synchronous resets, since no ASAP7 scan flip-flop has an asynchronous one.

Each domain's synchronized reset is ORed into every clock-gate enable of that domain, and the counter clear
into the counters' gate enable, so that no register misses a reset behind a closed gate.

=============  =====================  ==============================================================================
Reset          Minimum low time       What it does
=============  =====================  ==============================================================================
``rst_n``      8 clk cycles           clears the tiles, the guard, the selector, the tag pipeline and the counters,
                                      and sets the aclk enable; a decode in flight is abandoned without a
                                      correction. The slave shows no ready and completes no handshake while it
                                      lasts, and owed B and R responses complete. Prior and shifts keep their
                                      values, and LANE_ENABLE returns to 0xFFF (release 1.3).
``axi_rst_n``  10 clk cycles          resets the AXI4-Lite slave, the prior and the shifts; outstanding transfers
                                      are abandoned, with the master reset alongside. Decoding goes on with the
                                      shift and prior that each tile captured at start. Counters keep counting.
                                      LANE_ENABLE keeps its value (release 1.3).
=============  =====================  ==============================================================================

The lengths cover four edges of each clock that the reset must clear, with aclk periods stretched to three clk
cycles at the core reset's edges.

After ``rst_n`` rises, the first syndrome may be sampled at the 16th clk edge after the first edge that
samples ``rst_n`` high. A syndrome sampled at the 14th edge or earlier is ignored and not counted, and one at
the 15th edge is accepted or ignored, depending on the edge at which the reset synchronizer resolves.

No AXI4-Lite port accepts a transfer while the logic behind it is in reset. Each ready port shows the slave's
ready only while neither the core reset nor the slave's own reset holds, and a handshake needs the ready as
shown. A ready that the slave raised just before a reset takes hold is therefore withdrawn at the clk edge at
which the synchronized reset asserts, before the next aclk edge, and completes no transfer. Under ``rst_n`` that
is one clk cycle after the ready rose or at once, depending on the aclk phase, and under ``axi_rst_n`` it is at
once. The master samples the readies only at aclk edges, so it sees no ready, and the request waits and
completes after the reset with its response. The valids of owed B and R responses are not masked, so those
responses complete through ``rst_n``.

The core reset acts for the last time at the 3rd clk edge after the first edge that samples ``rst_n`` high, or
at the 4th when the synchronizer resolves an edge late, and in the tiles two edges later. The slave's own reset
acts for the last time at the 3rd aclk edge after the first aclk edge that samples ``axi_rst_n`` high, or at
the 4th. A request that the master presents earlier waits for ready. Its handshake falls at the 6th clk edge
after the first that samples ``rst_n`` high at the earliest, and at the 5th aclk edge after the first that
samples ``axi_rst_n`` high.

Scan
----

Full scan covers every flip-flop but the reset synchronizers, the core reset's copy for the ready ports and the
aclk enable. Every clock gate takes its test enable from ``scan_en``, except the aclk gate, which takes
``test_mode``. Each tile has six chains of 593 or 594 flip-flops at N = 12 (3,561 in all), stitched by location.
The top has twelve chains. Chain k enters tile k at ``scan_in[k]``, runs through the tile's six chains in series,
and returns to the top through a lockup latch (DLLx1, open while clk is low), because the chain changes from the
tile's clock branch to the top's there. It then runs through about 168 of the top's own flip-flops to
``scan_out[k]``, 3,728 or 3,729 stages in all at N = 12, so a full load takes about 37.3 us at 100 MHz. The scan
ports stand in the RTL of both levels, their outputs tied low until stitching, so that LEF and RTL agree.

These counts are release 1.2's. Release 1.3 stitches LANE_ENABLE and its per-decode copy into the top's chains
as scan flip-flops, which lengthens the top's part of the chains that take them.

Floorplan
---------

Twelve square tiles stand in two rows of six on either side of a horizontal spine. Column k, counted from the
west, holds lane 2k in the lower row in R0 and lane 2k + 1 in the upper row mirrored about the x axis (MX), so
that every tile's pin edge faces the spine. Instances are named ``u_tile_0`` to ``u_tile_11`` by lane.

All tile pins are on its spine edge, on M5, inputs on the west half, outputs on the east
half and ``clk`` at the centre. The tile routes signals on M1 to M5. Its grid has M1 and M2 followpins, M5 and
M6 straps, and its supply pins are the M6 straps.

The tile outline is fixed at RTL freeze. Scan, clones, the clock tree, hold buffers and repair grow the cell area
after synthesis, by 16.2% on the routed N = 9 tile, so the side is sqrt(1.16 A / 0.62) for a synthesised cell
area A, rounded up to whole rows. At N = 12 that gives 76.41 um, and the routed tile came out at 62.3%
utilization, with the die at 1.017 times the cell area at 62% (the limit is 1.03).

Channels between tiles in a row are plain and at most 10 um wide. The spine holds all top logic. Syndrome,
AXI4-Lite, ``axi_phase``, clock, resets and scan inputs enter at its west end, and corrections and scan outputs
leave at its east end. The AXI4-Lite slave, register file and counters sit at the west end, the compare tree at
the centre, and the correction multiplexer spans the spine. The top routes signals on M1 to M7 and carries
power on M7, M8 and M9 over the whole die, joined to each tile's M6 straps through M7.

The clock enters at the west end and runs on a trunk with a non-default rule to the spine's centre, where it
branches to six column taps. Each tap drives the two tiles of its column and the top flip-flops near it. The
top's tree allows for the insertion delay that the tile views give.

The static IR-drop limit of 3% is shared as 0.5% inside a tile and 2.5% in the top, since the drops of the two
levels add. The top is fed from a bump array on M9 with each rail's bumps at most 50 um apart, modelled as
pads.

RTL freeze
----------

The RTL is frozen at commit f533d24, which set ``CHECK_UNITS`` to 12 and added its partition table, with the
tile outline at 76.41 um square. The reason for that change after the first freeze (c243a52, N = 9) is review
finding N1 to N3 of the design review: the rule that sets N was applied to part of its range. The routed tile,
the tile's whole sign-off and release 1.2's top use that RTL. From here on, an RTL change needs a reason
from a report, a review finding or a failing test, and is recorded with it. The top's RTL changed once since,
at commit a33f872, for finding H1 of the design review.

Lane enable
-----------

Release 1.3 adds a register that selects the lanes taking part in each decode. The controller uses it to take
out a lane that fails at test, or half of the lanes at low error rates, where fewer lanes save power at a small
cost in accuracy.

===========  ======  ======  ============================================  ===========  ==============
Register     Offset  Access  Fields                                        Reset value  Reset by
===========  ======  ======  ============================================  ===========  ==============
LANE_ENABLE  0xAC    RW      [11:0] one bit a lane, 1 = enabled (new in    0xFFF        ``rst_n`` only
                             release 1.3)
ID           0x00    RO      [31:24] revision (1, new in release 1.3, 0    0x010C0C0C   constant
                             in release 1.2), other fields unchanged
===========  ======  ======  ============================================  ===========  ==============

With LANE_ENABLE at 0xFFF, decodes, corrections and counters are those of release 1.2. The register map differs
from release 1.2 in three points. ID reads revision 1. 0xAC is a defined register, so the undefined addresses
now run from 0xB0 to 0xFF. ``s_axi_wstrb[1]`` now selects LANE_ENABLE bits 11:8, where it selected nothing
before. The other registers still take writes on ``s_axi_wstrb[0]`` alone.

A decode uses the LANE_ENABLE value that the register file holds after the edge n that accepts its syndrome, as
it does for the prior and the shifts. The top loads a per-decode copy (``u_syndrome_input.decode_lane_enable``)
at edge n + 1 together with the broadcast start, and the decode keeps it until its correction leaves. A write
takes effect at its aclk edge, and aclk edges fall on every second clk edge. A write at n, or at n - 1 when n
is not an aclk edge, is therefore used, and one at n + 1 or n + 2 is used only by the next decode. A write
during a decode leaves that decode's copy alone. At the peak rate the copy is reloaded at n + 297 at the
earliest, the edge at which the correction of the previous decode is counted, as for the tag.

The copy drives the decode:

* Tile k's start is its column's start ANDed with bit k of the copy, so a disabled lane's tile is not started.
  Its start pin stays low and its idle clock gate stays closed for that decode.
* The selector masks the keys of the disabled lanes. Among the enabled lanes that are consistent, the lowest
  weight wins, and the lowest lane wins a tie.
* If no enabled lane is consistent, ``cor_fail`` is 1 and the correction and weight are those of the lowest
  enabled lane.
* The result is qualified when every enabled lane is done. Every tile that is started finishes at the same
  edge, so the latency stays 3456/N + 10 = 298 cycles for every decode and every mask, and the decode interval
  stays 296 cycles.
* WIN_k counts as before, since the winner is always an enabled lane. LANE_FAIL_k counts a decode only if lane
  k was enabled for it and not consistent, so DECODES still equals FAILURES plus the sum of WIN_k.

A write takes effect on the bytes whose strobes are set, ``s_axi_wstrb[0]`` for bits 7:0 and
``s_axi_wstrb[1]`` for bits 11:8. It is judged on the merged value, which keeps the old bits where no strobe is
set. A write whose merged value is 0 would leave no lane to raise done, so it is refused with SLVERR and the
register keeps its value. A write with strobe 0 alone and zero data is therefore refused only when bits 11:8
are already 0, one with strobe 1 alone and zero data only when bits 7:0 are 0, one with both strobes whenever
data bits 11:0 are 0, and one with neither strobe is taken with OKAY and changes nothing.

LANE_ENABLE is reset by ``rst_n`` and keeps its value through ``axi_rst_n``, because it records which lanes of
the hardware may run rather than a setting of the software. A lane taken out at test then stays out across a
reset of the AXI4-Lite domain alone (design review, finding L2). The core reset is ORed into the register's
clock-gate enable, as for the other gated registers, and no write handshake falls at an aclk edge at which it
acts. The register also takes 0xFFF at any aclk edge among the three clk edges after the core reset's last
action, unless a LANE_ENABLE write handshake falls there. The aclk enable has no reset, so in a four-state
simulation with both resets asserted from power-up aclk has no known edge before the third of them, and the
register would otherwise stay unknown. In silicon the register is already 0xFFF then, and no handshake falls
before the 6th clk edge after the first that samples ``rst_n`` high, so the ports see no change. The
per-decode copy is reset to 0xFFF by the core reset, so that the done qualifier and ``cor_valid`` are defined
from the reset on, whatever scan or power-up left in it (finding L1).

* ``rst_n`` alone in mid-traffic abandons the decodes in flight as in release 1.2 and sets LANE_ENABLE and the
  copy to 0xFFF. The first access after it reads 0xFFF, so a lane that must stay out is written again before
  the first syndrome. That syndrome is accepted at the 15th edge after the first edge that samples ``rst_n``
  high at the earliest.
* ``axi_rst_n`` alone leaves LANE_ENABLE and the copy as they are, so a disabled lane stays out of every decode
  and its counters. The first access after it reads the value from before the reset.

The interface guide gives the outcome at each edge, the strobe cases and the reset edges.

Lane enable ECO
---------------

The change comes after RTL freeze, so it is made as a functional ECO on the routed top of release 1.2.1. The tile
keeps its GDS, LEF and views, and the top keeps its pins, pin order and outline.

The ECO starts from the routed top that ``make`` builds from the frozen RTL, which carries the fix of H1 since
commit a33f872. The RTL and testbench changes are a patch in ``eco/``, which ``make`` applies to a copy under ``build/``. The patched
RTL adds ``u_register_file.lane_enable`` on the register file's gated aclk and
``u_syndrome_input.decode_lane_enable`` on clk, and drives tile k's start with
``column_start[k/2] & decode_lane_enable[k]``.

The ECO script starts from the routed top's final database that ``make`` builds. It adds and connects the new
cells by query: the register and its read path in the register file, the per-decode copy beside the syndrome
input, a start gate beside each column's start register for each of its two tiles, the masking of the
selector's keys and of its done qualifier, the fallback select, and the counters' enables. It places them
legally near their loads, routes only the changed nets and then runs the existing timing ECO on the routed
wires. Every combinational cell of the start database is ``dont_touch`` during the ECO, so that timing
repair sizes and buffers only new cells and changed nets. Flops, latches and the tiles stay free, because the
resizer stops when a hold buffer must go in front of a ``dont_touch`` load, and the dont-use list already keeps
scan flops and latches from being resized. A path through an old cell that then fails is fixed in the patch, not
by resizing the old cell. The new registers are scan flip-flops stitched into the top's chains, and the scan
shift simulation runs through every chain of the ECO netlist.

The ECO has its own sign-off configuration, ``signoff/aed_top_lane_enable.toml``, which includes the locked top
limits. Equivalence compares the ECO netlist with the synthesised patched RTL. Its ``[frozen]`` table names the
release 1.2 final database as the start and keeps ports, pins, pin order, outline and placement. The filler
cells that the new cells replace are excepted by pattern, with that reason. Its own targets are goals on the
logic cells added and removed, fillers not counted. ``make signoff`` builds and signs off release 1.2's layout,
then runs the ECO and its sign-off, and the release record names both.

Power with lanes taken out
~~~~~~~~~~~~~~~~~~~~~~~~~~

A disabled lane's tile is never started, so its idle clock gate stays closed. What it still draws is leakage,
its clock tree up to the gates, its free-running input stage and the activity of its input pins. Sign-off
counts every tile of the top at its own run's power, which is a busy tile's, so the top's ``power_mw`` reads the
same with six lanes disabled as with twelve. The tile therefore has a second power figure, from the tile
bench's idle run, which keeps ``start`` low for as long as the workload runs with the data pins changing every
cycle (``signoff/aed_tile_idle.toml``). The six-lane power is the top's own logic plus six busy and six idle
tiles:

====================================  ========  ==========================================================
Part                                  mW        Source
====================================  ========  ==========================================================
Top's own logic                       3.94      release 1.2's top, 86.35 mW less twelve tiles (A009)
Six busy tiles                        41.20     6.867 mW each, the tile's workload (A009)
Six idle tiles                        5.17      0.862 mW each, the tile's idle run (P030)
Six lanes enabled                     50.32     against 86.35 mW with twelve, 58%
====================================  ========  ==========================================================

The ECO's configuration holds the six-lane power, computed from its own run as ``power_mw`` less half of the
tiles' ``macro_power_mw`` plus six idle tiles, to at most 52 mW. The margin covers the top's new cells and
wires. The idle figure is pessimistic, because in the top a disabled tile's syndrome and shift pins change
only when the column accepts a syndrome or a register is written, not every cycle.
