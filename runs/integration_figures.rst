Integration figures (I001)
==========================

``make integration-figures`` (``scripts/integration_figures.sh``, commit 355d240) measures the figures of the
integration notes on the final top: the pin map and supply pins from the top's hand-off LEF, the bump array from
the top's sign-off configuration (``scripts/integration_pins.py``), and the clock figures in one OpenSTA session
for each of func mode at SS, TT and FF and shift mode at SS and FF (``scripts/integration_figures.tcl``). The
sessions read the top as sign-off does, with the tile's Liberty view of the corner, the SDC with the tree built
and the clocks propagated; the arrivals are nominal, with the SDC's 5% derates taken out after the SDC has chosen
the budgets' reference. In shift mode the test controls are left free, since with them held no register behind a
clock gate has a clock in a session on the kit's Liberty (Q001, ``runs/shift_hold.rst``). The run fails on a missing input, an unread line of the
LEF or a timer session, a pin off the west and east edges and a session that does not finish;
``make integration-figures-selftest`` shows it failing on a missing tile view and on a LEF with ``clk`` moved
into the die.

I001, on A007's build (commit a77890f), 37 s, ``INTEGRATION FIGURES PASS``. Pin map::

    west | syn_*                                               |  81 | M4=47 M6=34  | 76.928 to 83.808
    west | s_axi_*                                             |  98 | M4=54 M6=44  | 83.856 to 92.192
    west | axi_phase, clk, rst_n, axi_rst_n, test_mode, scan_en |   6 | M4=5 M6=1    | 92.256 to 92.712
    west | scan_in                                             |  12 | M4=6 M6=6    | 92.784 to 93.728
    east | cor_*                                               | 162 | M4=100 M6=62 | 76.928 to 92.576
    east | scan_out                                            |  12 | M4=6 M6=6    | 92.640 to 93.728

Die 499.77 x 170.64 um; 23 M9 straps a rail, 1.6 um wide; bumps: VDD 48 (12 x 4), VSS 44 (11 x 4), 43.2 um
apart, rows at y = 21.33, 63.99, 106.65 and 149.31 um.

Clock figures in ps (arrivals from the ``clk`` pin, latest rising edge)::

    figure                               func SS  func TT  func FF  shift SS  shift FF
    clk pin transition, rise               20.9     14.7     11.5     20.9      11.5
    clk pin load (fF)                     3.988    4.168    4.445    3.988     4.445
    clk mean arrival, budgets' reference  489.1    374.3    309.0    493.9     312.1
    aclk mean arrival                     564.7    432.3    357.3       -         -
    syndrome input registers (81)     506.3-515.8  389.8-399.4  322.8-332.7
    correction output registers (163) 471.2-512.2  362.1-397.8  299.6-332.6
    AXI4-Lite input registers (127)   567.0-597.4  432.1-455.0  356.0-378.7
    AXI4-Lite output registers (38)   577.8-597.4  437.3-455.0  356.7-373.4
    tiles' clk pins (12)              279.3-309.8  213.4-244.3  175.8-206.9

The port registers' arrivals are the same in shift mode, since the tree is the same; in shift mode the
AXI4-Lite registers run on ``clk`` through the open gate. The full list is in ``build/integration/figures.txt``
of the run.

I002, on A009's build (commit 4cf5c31), by hand after the call, ``INTEGRATION FIGURES PASS``. The pin map, supply
pins and bump array equal I001's line for line (``pins.txt`` compared). Clock figures in ps::

    figure                               func SS  func TT  func FF  shift SS  shift FF
    clk pin transition, rise               20.7     14.6     11.4     20.7      11.4
    clk pin load (fF)                     3.956    4.136    4.413    3.956     4.413
    clk mean arrival, budgets' reference  500.1    383.4    316.7    505.2     320.0
    aclk mean arrival                     579.9    445.0    368.3       -         -
    syndrome input registers (81)     517.0-524.1  398.6-405.2  330.1-337.0
    correction output registers (163) 493.7-520.2  374.6-398.6  303.7-331.5
    AXI4-Lite input registers (127)   560.5-621.5  435.0-475.1  364.1-391.3
    AXI4-Lite output registers (38)   604.7-621.5  459.2-475.1  375.9-391.3
    tiles' clk pins (12)              289.0-319.5  221.7-253.0  183.3-214.9

Against A007 (I001) the clock reaches the registers 8 to 11 ps later at SS, and the AXI4-Lite registers spread
over 61 ps at SS (I001: 30 ps); the tiles' clk pins are 10 ps later. The two layouts differ in placement, route
and ECO; which of their differences moved the arrivals was not traced.
