Mantaro-AED constraints
=======================

Mantaro-AED is timed as two levels. The tile (``aed_tile``) is hardened on its own with
``constraints/aed_tile.sdc``, and the top (``aed_top``) is timed with ``constraints/aed_top.sdc`` against the
tile's Liberty views. Both files are written in ASAP7 units (ps and fF), while the sign-off configurations in
``signoff/`` give times in ns.

Modes
-----

Each SDC reads the Tcl variable ``mode``. If it is not set, the environment variable ``MODE`` is used, and
the default is ``func``.

======  ==========  ==========  ===========  =========  ===============================================
Mode    clk         aclk        test_mode    scan_en    Used by
======  ==========  ==========  ===========  =========  ===============================================
func    943 ps      1,886 ps    0            0          sign-off, and the tile's Liberty views
shift   10,000 ps   none        1            1          sign-off
flow    943 ps      1,886 ps    free         free       place and route
======  ==========  ==========  ===========  =========  ===============================================

The flow mode keeps the functional clocks but leaves ``test_mode`` and ``scan_en`` free, so that the scan
paths are timed at 943 ps and get hold repair along with the functional ones. Both controls then have an
input delay of 0 against clk, and the flow mode bounds their paths to 10 ns, the shift period, while their
hold is checked as usual.

Set ``port_drivers`` to 0 (or the environment variable ``PORT_DRIVERS``) when you write the tile's Liberty
views. Every ``set_driving_cell`` is then left out, because ``write_timing_model`` would otherwise count the
clock port's driver into every arc of the view.

Clocks
------

``clk`` is created on its port. ``aclk`` is a generated clock on the GCLK pin of the aclk clock gate, divided
by two from clk with the gate's CLK pin as its source. The SDC finds the gate as the one ICG cell whose
hierarchical name contains ``aclk``, and stops with an error if it finds none or several. Note that
``-master_clock clk`` must be given, because OpenSTA hangs in its first timing update on a generated clock
whose source is an inner pin and whose master is left to be inferred. In shift mode ``test_mode`` holds the
gate open, so aclk is not created and the AXI4-Lite registers are timed on clk.

Every clock in every mode has 30 ps of setup and 8 ps of hold uncertainty, the specification's limits. Cell
and net delays are derated by 5% early and late.

Top ports
---------

All budgets count from the mean clock arrival at the registers (``at_mean_arrival`` of the sign-off tool's
``sdc.tcl``), and every ``-min`` is 0. The syndrome, correction and AXI4-Lite figures are the specification's.

=====================  ==============================  ========  ===================  ==================
Ports                  Func budget                     Clock     Driver or load       Shift budget (clk)
=====================  ==============================  ========  ===================  ==================
``syn_*``              in 425 ps                       clk       BUFx2_ASAP7_75t_L    in 3,000 ps
``cor_*``              out 470 ps                      clk       10 fF                out 3,000 ps
``axi_phase``          out 470 ps                      clk       10 fF                out 3,000 ps
``s_axi_*`` inputs     in 755 ps                       aclk      BUFx2_ASAP7_75t_L    in 3,000 ps
``s_axi_*`` outputs    out 755 ps                      aclk      10 fF                out 3,000 ps
``scan_in``            in 283 ps, cut by a false path  clk       BUFx2_ASAP7_75t_L    in 3,000 ps
``scan_out``           out 283 ps                      clk       10 fF                out 3,000 ps
``clk``                                                          BUFx4_ASAP7_75t_L
``rst_n``              bounded                                   BUFx2_ASAP7_75t_L
``axi_rst_n``          bounded                                   BUFx2_ASAP7_75t_L
``test_mode``          held                                      BUFx2_ASAP7_75t_L
``scan_en``            held                                      BUFx2_ASAP7_75t_L
=====================  ==============================  ========  ===================  ==================

The drivers and loads that the specification leaves open are chosen as follows.

* ``clk`` is driven by BUFx4_ASAP7_75t_L. The clock arrives from a distribution buffer, and a mid-size cell
  stays within the sign-off tool's limit of drive 8 without flattering the clock's slew.
* The resets and test controls come from the same neighbouring logic as the syndrome, so they take the
  syndrome's BUFx2_ASAP7_75t_L.
* ``axi_phase`` goes to the AXI4-Lite master on clk and ``scan_out`` to the scan logic beside the block. Both
  take the 10 fF of the other outputs.

The scan ports are budgeted at 30% of the clk period each way in every mode (3,000 ps at the 10 ns shift
period). This leaves 40% of the cycle for the path between the pin and the first or last flip-flop of a
chain, which is a few buffers. In func mode the false path on ``scan_in`` leaves only ``scan_out`` timed. In
shift mode every other port gets the same 30% against clk, because no functional data moves while the chains
shift.

Tile ports
----------

The tile budgets are the project's own and are derived from the top's paths. The figures below are for the
slow corner with LVT cells: a flip-flop's clock-to-output is about 70 ps, a BUFx4 driving 83 um of M4 or M5
wire takes about 58 ps, and that wire adds about 13 ps (20 ohm/um and 0.19 fF/um). Each cycle offers
943 - 30 = 913 ps after the setup uncertainty.

Every tile input (``start``, ``syn_bits``, ``shift_x``, ``shift_y``, ``prior`` and the synchronous
``rst_n``) comes from a column register of the top, which drives the two tiles of its column over up to
250 um of spine and channel wire. That path needs about 70 + 3 x (58 + 13) = 283 ps, or about 300 ps with
the derate. Inside the tile the input registers stand at the pins, but ``start`` and ``rst_n`` also fan out
to replicated registers, so the tile needs about 150 to 250 ps including setup. The input budget of 550 ps
gives the top 250 ps over its estimate, because its wire length is the less certain, and leaves the tile
363 ps.

Every tile output (``done``, ``consistent``, ``weight``, ``corr``) leaves an output register. Inside the tile
that is about 150 ps to the pin with the derate. In the top, the compare tree and the correction multiplexer
take the signal over up to 250 um (about 215 ps), through one cycle of logic (about six gates at 30 ps) and
into a register's setup, about 440 ps with the derate. The remaining 323 ps are split evenly.

==============================  =======  ==========  =========  ================================
Ports                           Budget   Top needs   Tile has   Driver or load
==============================  =======  ==========  =========  ================================
inputs                          550 ps   300 ps      363 ps     BUFx2_ASAP7_75t_L
outputs                         600 ps   440 ps      313 ps     10 fF
``scan_in``                     30%                             BUFx2_ASAP7_75t_L
``scan_out``                    30%                             10 fF
``clk``                                                         BUFx4_ASAP7_75t_L
``test_mode``, ``scan_en``      held                            BUFx2_ASAP7_75t_L
==============================  =======  ==========  =========  ================================

The first placed databases confirm the split. With ideal clocks, parasitics estimated from placement and the
slow corner in func mode, the port paths gave the following figures.

=============================================  =========  ==========
Path                                           Arrival    Allowed
=============================================  =========  ==========
tile input to its replicated load registers    776 ps     869 ps
tile output ``done``                           200 ps     313 ps
top output ``cor_weight``                      375 ps     443 ps
top ``s_axi_*`` input to the read data         1,432 ps   1,814 ps
top reset pins to their synchronizers          43 ps      487 ps
=============================================  =========  ==========

The input driver is the weakest buffer that the top's repeaters may use, and the output load stands for the
wire to the top's first repeater (about 50 um, 9 fF) and that repeater's input. The tile's ``-min`` of 0 on
inputs assumes a change right at the clock edge, which is below the top's fastest launch (about 37 ps of
clock-to-output at the fast corner), so the tile repairs its own hold without relying on the top.

Exceptions
----------

The SDCs hold no multicycle path and no disabled arc.

=============================  =====  =====  ===============================================================
Exception                      Level  Modes  Reason
=============================  =====  =====  ===============================================================
``set_case_analysis 0`` on     both   func   Functional operation. The aclk gate follows its enable
``test_mode`` and ``scan_en``                register, and every scan flip-flop takes its functional input.
``set_case_analysis 1`` on     both   shift  Shifting. ``test_mode`` holds the aclk gate open, and
``test_mode`` and ``scan_en``                ``scan_en`` selects the scan inputs and opens every other clock
                                             gate.
no case analysis on            top    shift  OpenSTA passes no clock edge through a clock gate whose test
``test_mode`` and ``scan_en``                enable is held at 1, which would leave the registers behind
when the flow sets                           every gate untimed. The flow sets the variable in its
``free_test_controls``                       shift-mode repair and reports. Both controls then have no input
                                             delay.
``set_max_delay 10000``        both   flow   The controls change only in shift mode, whose 10 ns period
from ``test_mode`` and                       judges their setup. The bound keeps repair from chasing a
``scan_en``                                  one-cycle path across the block, and their hold check stays.
``set_false_path``             top    func   With ``scan_en`` tied low every scan multiplexer selects its
from ``scan_in``                             functional input, so no path from ``scan_in`` reaches a
                                             register's state. The flip-flops' scan-input checks carry no
                                             condition on SE, so without this exception ``scan_in`` would
                                             still be timed into the tiles' chains at the core period.
``set_max_delay 470``          top    all    ``rst_n`` and ``axi_rst_n`` are asynchronous and reach only the
``-ignore_clock_latency``                    asynchronous-reset stages of their synchronizers. The bound of
from each reset pin                          half a clk period keeps the pin-to-flip-flop net short, and
                                             replaces the recovery check, which means nothing for an
                                             asynchronous pin.
``set_false_path -hold``       top    all    The second synchronizer stage resolves a release at any point
from each reset pin                          of the cycle, so the removal check is dropped.
=============================  =====  =====  ===============================================================

The tile's ``rst_n`` is driven by a register of the top and is timed as an ordinary input, so the tile needs
no reset exception.

Sign-off configuration
----------------------

``signoff/aed_tile.toml`` and ``signoff/aed_top.toml`` include the specification's locked limits, which must
stay equal to their locked copies. Each configuration runs the modes func and shift from the same SDC, and
lists the tile and top ports that the locked limits leave open under ``[[timing.port]]``. The scan ports and
the test controls are declared under ``[[inserted]]``, held at 0 for the comparison of the netlist with the
RTL. The top's two resets are listed as ``[[crossing]]`` entries with the scheme ``reset``, and the tile is a
``[[macro]]`` of the top with its LEF, Liberty and GDS taken from ``build/aed_tile/``.

You can check the constraints of a level before layout with an early run, for example::

    signoff run signoff/aed_top.toml --early build/aed_top/1_synth.v
    signoff run signoff/aed_tile.toml --early build/aed_tile/4_place.odb
