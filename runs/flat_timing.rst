Flat timing, development runs
=============================

``scripts/flat_timing.sh`` times ``aed_top`` in OpenSTA with every tile's routed netlist and SPEF read into its
instance (``read_spef -path``), in func and shift mode at SS and FF, one session each, with 5% OCV derates. The
routed top did not exist yet, so the script was developed on two earlier top databases, with the routed tile of
P006 in all twelve places:

* input A, a copy of a global-route database of the top from before P008, with parasitics estimated from the
  global routes (``estimate_parasitics -global_routing -spef_file``);
* input B, a copy of a clock-tree database, with placement estimates.

=====  =====  ==============  =========  ========
Input  Mode   Corner          Setup ps   Hold ps
=====  =====  ==============  =========  ========
A      func   SS              -40.4      +12.4
A      shift  SS              +466.5     +32.4
A      func   FF              +133.7     +1.5
A      shift  FF              +468.5     +8.8
B      func   SS              +7.4       +16.1
B      shift  SS              +466.4     +32.4
B      func   FF              +229.4     +1.4
B      shift  FF              +468.4     +8.5
=====  =====  ==============  =========  ========

Input A failed on one path, ``scan_in[7]`` to the scan input of tile 7, whose top net carried an estimated
63 fF and 9.8 kOhm. Each run took two to three minutes and about 3.3 GB.

While the SDC is read, the script leaves the tiles' registers out of the mean clock arrival from which the port
budgets count, so that the budgets count from the same registers as the top's own sign-off, where the tiles are
macros. Without that, the budgets counted from a register inside ``u_tile_9`` and showed a hold miss of -1.2 ps
on ``scan_in[5]`` that the top's sign-off cannot see. The script fails if a budget still counts from a pin
inside a tile.

The self-test (``make flat-timing-selftest``) failed each bad input for its stated reason: a tile SPEF missing, a
tile netlist with a renamed net, 20 nets removed from the tile SPEF, the clock cut to 450 ps (setup -781.1 ps),
and a 20 s time-out.

The runs also showed that the top's clock buffers named their output nets after themselves, so that OpenSTA's
SPEF reader took a node such as ``clock_trunk_0:2`` for a pin of the buffer and dropped the net's resistors.
The ECO stage renames such nets before the final netlist and SPEF are written. Not checked here: slew,
capacitance, fanout and pulse width, which the script does not judge flat.
