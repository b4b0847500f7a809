Lane enable ECO (release 1.3)
=============================

Release 1.3 adds LANE_ENABLE as a functional ECO on release 1.2's routed top. The patch ``eco/lane_enable/rtl.patch``
changes the register file, the syndrome input, the selector, the counters and the top, and
``eco/lane_enable/eco.tcl`` makes the same change in gates on the routed database. The tile is not touched.

How the ECO finds its objects
-----------------------------

The script reads only registers (by their RTL names, whatever the flop's type suffix), ports, the tiles' pins and
the register file's clock gate, and never a gate or net name of synthesis. Each change is made where the
function is cut most cleanly:

=============================  ==============================================================================
Change                         Where it is made
=============================  ==============================================================================
LANE_ENABLE, 12 scan flops     on the clock net of ``prior[0]``'s flop (the register file's gated aclk); D
                               from the write data, strobes and a decode of ``s_axi_awaddr`` and the
                               handshake registers, with the core reset as a set term
register gate enable           the core reset ORed into every clock gate on the register gate's enable net
write response                 ``write_response_error``'s D gated off for a legal LANE_ENABLE write
read data, ID revision         ``s_axi_rdata[11:0]``, ``s_axi_rdata[24]`` and ``read_response_error``: the
                               old D ORed with the new term, or gated, since the old value is 0 (1 for the
                               error) at 0xAC and bit 24 is 0 at 0x00
per-decode copy, 12 flops      on ``decode_tag[0]``'s clock net, loaded from the net on ``column_start[0]``'s D
start gates                    an AND at each tile's ``start`` pin
done qualifier                 an OR of each tile's ``done`` with the copy's inverse, on every load of ``done``
keys and failure counts        each tile's ``consistent`` loads sorted by the registers they reach
                               (``u_selector.group_best`` or ``lane_fail_count``); a buffer or inverter that
                               feeds both takes the masked key, and its counter loads move to a mask of
                               their own polarity
fallback                       ``result_winner[k]`` and ``u_selector.select_weight[b]``: the old D or the
                               lowest enabled lane's, chosen by the net on ``result_fail``'s D
=============================  ==============================================================================

The new flops join the chain of the nearest top flop whose scan output feeds one other flop, right after it.

Development runs
----------------

The logic was first checked on a scratch top (commit 6a8d540, the tile's views from placement), not routed:

* On the synthesised top (``3_pdn.odb``), with the new flops' scan pins tied, sign-off's equivalence check
  compared the edited netlist with the synthesised patched RTL. The first run failed on 576 registers, since
  the new flops' scan enables were left open; with them tied it passed, 6 of 6 items, in 39 s.
* On the placed top (``4_place.odb``), the whole script up to routing: 259 cells added, the 24 flops stitched,
  the largest move to a legal site 3.3 um. Three of the twelve ``consistent`` nets had a shared inverter or a
  repair buffer behind them, which the first version of the script stopped on. Equivalence passed again,
  6 of 6 items, in 32 s.

Release 1.2 rebuilt (G023)
--------------------------

The machine of A009 was replaced, with every build, so release 1.2 was built again by ``make final-aed_tile
views-aed_tile`` and ``make final-aed_top views-aed_top`` in a clone of commit e76589f, whose flow differs
from 4cf5c31's only in the fixed outlines (G022), at ``FLOW_THREADS=8`` and the top's route on 7 threads. This
is not one call of ``make signoff``. The tile took 53 minutes to its views, and its whole sign-off run (P031,
``-j 3``, beside the top's build) ended in ``SIGNOFF PASS aed_tile: 27 passed``, with setup +25.8 ps at SS,
hold +10.0 ps at FF, clock slew 56.0 ps at TT and power 6.867 mW; its ``--record`` left ``runs/signoff.csv``
unchanged, so every recorded figure equals A009's. The tile's new goal on its die area passed.

The top repeated A009 to the route: -44.0 ps of setup at SS after global route, and route markers of 13157,
2610, 1823, 64, 10, 10 and 0 after iterations 0 to 6, as in A009. The route took 97 minutes against A009's 42,
with its 2nd iteration on one thread for most of 40 minutes while other runs shared the machine. The top's timing ECO was stopped in its third session to
give the machine to the lane enable ECO's test route, so G023 has no final top.

Idle tile power (P030)
----------------------

``signoff run signoff/aed_tile_idle.toml --only power`` on G023's tile takes the tile's power from the bench's
``idle`` run, which keeps ``start`` low for 8,642 cycles with the data pins changing every cycle::

    PASS  power        3 of 3 items passed, 222 s
    figures: power_mw=0.86165

Of the 0.862 mW, 0.431 mW is clock power (the tree up to the idle gate and the input stage on the free-running
clock), 0.243 mW switching and 0.041 mW leakage. The busy tile draws 6.867 mW (P031). The first attempt named
the run ``test=idle`` and failed with ``error run``, since sign-off names a run with all its plusargs.

Patched bench (B003, M010)
--------------------------

The bench patch, written from the specification by an engineer who had not seen the RTL patch, first added five
runs to release 1.2's twelve; all 17 passed, but the design check failed with ``bench/runs: 17 runs (at most
12)``. Commit 71b5b16 streams release 1.2's five vector files inside ``+test=lane_masks`` after the mask set,
with the same checks. B003, the ECO configuration's ``--only lock,design,bench`` (``-j 3``, 9 min 49 s):
``PASS lock``, ``PASS design 14 of 14``, ``PASS bench 15 of 15``. M010, its ``--only mutants`` (11 min 53 s):
30 of 30 caught and 20 of 20 of the control draw, no survivor. An extra draw with ``--seed 2``, run once as a
review on the 17-run bench (M011), caught 25 of 30 and 17 of 20; its 8 survivors are all in release 1.2's logic.

Functional ECO on G023's route (E013, E014)
-------------------------------------------

Both runs start from G023's ``6_route.odb``, the routed top before its timing ECO, since G023 has no final top;
the script, not the start, is under test. E013 (commit 69c9fcb) placed the 259 new cells with a largest move of
8.3 um and routed 508 changed nets with every other routed net held as special wires. The router's markers
fell slowly and stalled::

    iteration  0     1    2    3    4    5    6    7    8    9    10   11   12   13   14   15   16   17   18
    markers    2028  614  534  348  322  299  278  248  244  238  231  217  216  215  212  209  209  425  310

It was stopped. Commit 2d16fce leaves free, with their wires, the nets whose M1 to M3 wires come within 1 um of
a new cell, as the flow's timing ECO does: 4,317 nets, against 12,425 held. E014 ran that version; its first
attempt was killed by the kernel for memory beside E013, the top's timing ECO and a CI dry run, and the second
routed clean in 35 minutes (2,089 s on 7 threads), 282 of the free nets rerouted::

    iteration  0     1    2    3   4  5  6
    markers    4965  782  632  20  1  1  0

    cells added                 259
    largest move to a legal site 8.27 um
    nets routed                 508
    nets near new cells         4317, 282 rerouted
    router violations           0

A scratch sign-off configuration (the ECO's, with files.odb and the ``[frozen]`` start pointed at E014's
database and G023's ``6_route.odb``, both with the nets that share an instance's name renamed as the finishing
stage does) ran ``--only equiv,structure,frozen``::

    PASS  structure    7 of 7 items passed, 39 s
    FAIL  frozen       5 of 6 items passed, 53 s
            fail listed: 1 frozen.except names that match no change: FILLER*
    PASS  equiv        6 of 6 items passed, 55 s

The routed ECO is equivalent to the synthesised patched RTL, and ports, pins, pin order, outline and placement
are kept. The one failure is the filler exception, which matches nothing here because a routed database
before finishing has no fillers; from a final database it covers the fillers that the ECO removes.

Timing ECO on E014
------------------

``flow/common/eco.sh`` with the ECO's four sessions, run by hand on E014's database, stopped in its first
session (shift mode at FF), whose extraction read::

    shift  ff        467.3          0.0     -129.2      -3189.6
    shift  failing setup endpoints 0, hold endpoints 40

The failing endpoints are the new flops' D and SI pins (LANE_ENABLE's D pins at -129.2 ps, since the gated
aclk reaches them at about 458 ps at FF), the patched D pins of ``s_axi_rdata[24]``, ``s_axi_rdata[9]`` and the
response errors, and two old scan inputs, ``shift_x[12]`` and ``shift_y[6]`` (-4.4 and -2.1 ps). The resizer
stopped with ``RSZ-3009 insert_buffer failed``, first on ``eco_lane_read_revision/Y``, whose only load is the
dont_touch flop ``s_axi_rdata[24]``, and then, with flops and latches freed of dont_touch (commit 16b8fb1 and
after), on ``u_counters.win_count[3]``'s QN, which feeds old hold buffers on the scan path into ``shift_y[6]``.
That path fails because ``shift_y[6]`` shares the leaf of the register file's gated clock to which all twelve
LANE_ENABLE flops were added: its clock arrives at 414.7 ps against 306.9 ps at the launching flop. Commit
ff3cca1 gives each new flop the leaf of the nearest flop of its clock, the least-used leaf first; G023's route
has 9 such leaves for the twelve LANE_ENABLE flops and 25 for the twelve copies. The functional and timing ECOs
have not run again with it.
