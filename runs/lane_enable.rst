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
