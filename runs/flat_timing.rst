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

F007: shift mode with every register clocked (branch exp/flat-shift-free)
-------------------------------------------------------------------------

Q001 (``shift_hold.rst``) found that a session on the kit's Liberty clocks no register behind a clock gate while
the SDC holds ``test_mode`` and ``scan_en`` at 1. Flat timing's shift sessions read the SDC that way, so in F002
to F006 they timed only the registers that no gate feeds. Branch ``exp/flat-shift-free`` (commit 0c5a88d)
leaves both controls free in shift mode, through the SDC's ``free_test_controls``, as the top's flow does, and
fails on any register without a clock.

F007, that branch's ``scripts/flat_timing.sh`` on A007's layout (the same inputs as F006), 4 min 44 s::

    run        setup WNS setup TNS  failing  hold WNS  hold TNS  failing unannotated  seconds
    func_ss         40.7       0.0        0      24.9       0.0        0           0      264
    shift_ss       463.1       0.0        0      24.9       0.0        0           0      262
    func_ff        192.0       0.0        0       5.7       0.0        0           0      281
    shift_ff       467.2       0.0        0       5.7       0.0        0           0      274
    FLAT TIMING PASS

Every session reports 0 registers without a clock. Shift-mode hold at FF is +5.7 ps (F006: +6.2 ps with 41,363
of the 44,775 registers unclocked). With the branch's line set back to hold the controls, by hand, the shift
session at FF failed as it should: ``FAIL: shift ff: 41363 registers have no clock``.

The branch was merged at commit 4cf5c31, ahead of the one-call run A009. The self-test (``make
flat-timing-selftest``) gained a case ``held_controls``: the SDC with ``test_mode`` and ``scan_en`` held at 1 in
func mode (``tests/cases/bad_flat/held_controls.sed``). On A007's layout it failed as it should, with
``FAIL: func ss: 41320 registers have no clock``, and the six earlier cases failed for their stated reasons as
before (FLAT TIMING SELFTEST PASS, run on the build of A007 at THREADS=4).
