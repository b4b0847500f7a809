Building Mantaro-AED
====================

Make ``build/`` a link to a folder with room for the databases (for example under ``/var/cache``), or let the
first run create it. Each stage saves a database in ``build/NAME/`` and reruns only when the content of its
inputs changes.

Commands
--------

``make ci``
   the test command: what CI runs (``.ci/run`` calls it)

``make model-test``
   unit tests of the reference model

``make vectors``
   regenerates ``tests/cases/*.hex`` and the LANE_ENABLE vectors in ``tests/cases/lane_enable/`` from the reference model

``make bench``
   ``signoff run --only lock,design,bench`` at both levels

``make coverage``
   line and branch coverage at both levels

``make mutants``
   mutant runs of the top-level bench

``make tile-bench``
   the tile-level bench

``make place-aed_tile``, ``make place-aed_top``
   the flow through placement (synthesis, floorplan, grid, placement)

``make cts-NAME``, ``make route-NAME``, ``make eco-NAME``, ``make final-NAME``
   clock tree, routing (at the top with the repair of any markers the route leaves), the timing ECO on the routed wires, and the final database, netlist, DEF and GDS

``make mend-aed_top``
   the top's mend on its routed wires, between the timing ECO and the final database (``flow/aed_top/mend.tcl``): a buffer for the far loads of a net over the slew limit less 10% whose driver is a tile's output or a buffer at its strongest, and the tree's root buffer in place of a leaf-span buffer that clocks a port register more than the port skew limit less 10 ps after the mean; its figures before and after are in ``build/aed_top/reports/6_3_mend.rpt``

``make signoff``
   both levels to GDS, then the lane enable ECO on the top's final database; the whole ``signoff run`` (with ``--record``) and ``signoff run --release`` of the tile, the top and the ECO, the tile's idle power, the hand-off views of release 1.3 and the project's own checks; the tile's runs go beside the top's build, and the ECO's build beside the top's sign-off

``make handoff``
   release 1.3's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode of the tile and of the lane enable ECO's top, the reference model and its vectors, in ``build/handoff`` with checksums

``make flat-timing``
   flat timing of the routed top with every tile's netlist and SPEF, func and shift at SS and FF

``make liberty-vs-flat``
   the top timed with the tile's Liberty views against flat timing, pin by pin through every tile pin

``make handoff-lef-aed_top``, ``make check-handoff-lef``
   the top's hand-off LEF with M8 and M9 obstructed, and its check against the integration notes

``make integration-figures``
   pin map, supply pins, bump array and clock figures of the final top, for the integration notes

``make shift-hold``
   shift-mode hold of both final databases with every register clocked (stands in for flat timing's shift sessions)

``make plan-points``
   directed simulation of the plan's reset, handshake and tag points on the top's RTL

``make views-NAME``
   a level's LEF and Liberty at SS, TT and FF, each corner in a session of its own

``make early``
   early sign-off of constraints and taps on the placed tile and the placed top (``4_place.odb`` of each)

``make check-floorplan``, ``make check-targets-aed_tile``
   the project's floorplan and target checks

``make picture-aed_tile``, ``make picture-aed_top``, ``make picture-units-aed_tile``
   layout pictures; the tile's placement coloured by unit

``make grid-drc``
   the top's power grid alone through the kit's DRC deck

``make eco-wires-NAME``, ``make eco-wires-mend-aed_top``
   every net's wires before and after the timing ECO, or before and after the top's mend, against the nets it routed again

``make reset-xcheck``, ``make scan-shift-NAME``, ``make scan-shift-final-NAME``
   four-state reset simulation, scan shift simulation of the placed or final netlist

``make reset-xcheck-lane-enable``, ``make scan-shift-lane-enable``
   the lane enable ECO's final netlist with the tile's: four-state reset simulation at the pins, and scan shift followed by a load of zeros and each reset, with ``cor_valid`` held low (L1 in the design review)

``make reset-xcheck-selftest``, ``make scan-shift-selftest``, ``make scan-shift-selftest-aed_top``, ``make scan-chains-selftest``, ``make check-targets-selftest``, ``make check-floorplan-bad``, ``make flat-timing-selftest``, ``make grid-drc-selftest``, ``make eco-wires-selftest``, ``make check-handoff-lef-selftest``, ``make liberty-vs-flat-selftest``, ``make integration-figures-selftest``, ``make shift-hold-selftest``, ``make reset-xcheck-lane-enable-selftest``, ``make scan-shift-lane-enable-selftest``
   the project's checks on their bad inputs

``make lane-enable-source``, ``make lane-enable-synth``
   the LANE_ENABLE patches applied to a copy of the RTL and the bench in ``build/lane_enable``, and the patched top synthesised there

``make lane-enable-functional``, ``make lane-enable-eco``, ``make lane-enable-final``, ``make lane-enable-views``
   the lane enable ECO on release 1.2's final top in ``build/aed_top_lane_enable``: the functional ECO, the timing ECO on its wires, the final database and GDS, and its LEF and Liberty

``make bench-lane-enable``, ``make signoff-lane-enable``
   the ECO configuration's function checks on the patched copy (CI runs them), and its whole sign-off run and release bars

``make flat-timing-lane-enable``, ``make check-targets-lane-enable``, ``make eco-wires-lane-enable``, ``make reset-xcheck-lane-enable``, ``make scan-shift-lane-enable``
   the project's own checks on the ECO's final database

The flow's thread count is ``FLOW_THREADS`` (default 8), which placement stamps, since runs repeat exactly only
at a fixed count; ``ROUTE_THREADS`` sets global and detailed routing's (default ``FLOW_THREADS``; the recorded top
route used 7, as ``make signoff`` does). ``THREADS=N`` sets the checks' and sign-off runs' count, so a check called
with any ``THREADS`` reads the layouts as they are.

Repository layout
-----------------

================  ============================================================================================================
Folder            Contents
================  ============================================================================================================
``rtl/``          SystemVerilog, one module per file
``tb/``           the self-checking top-level and tile-level testbenches
``model/``        reference model, layer partition generator, vector generator and unit tests
``tests/cases/``  bench vectors and the bad inputs of the project's checks
``constraints/``  SDC by level and mode
``flow/``         synthesis, floorplan, grid, placement and view scripts by level
``scripts/``      the project's own checks: targets, floorplan and chains, flat timing, reset and scan simulations, bump array
``signoff/``      sign-off configurations, locked limits and the pending list
``doc/``          plan, interface guide, integration notes, constraints and design review
``runs/``         table of runs and their records
``eco/``          the lane enable ECO: RTL and bench patches, the ECO script and its make rules
================  ============================================================================================================
