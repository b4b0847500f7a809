Fixed outlines and pin map (G022)
=================================

Up to release 1.2 the floorplan derived each level's outline at every build: the tile's side from its
synthesised cell area at 62% utilization, and the top's spine height from its cell area and crossing wires,
with every pin spread over the free tracks at the spine's ends. A block handed to chip integration keeps its
outline and pin map, so both are now fixed at release 1.2's values.

* The tile is a 76.41 um square (commit c41fd6f). The floorplan still works out the core that the
  synthesised cells need after 16% growth at 62%, and stops when that core exceeds the fixed 75.87 um.
* The top is 499.77 x 170.64 um, and every signal pin takes its layer and box from ``flow/aed_top/pins.tcl``
  (commit 6a8d540). ``scripts/pin_table.tcl`` wrote the table once from the top floorplan that release 1.2's
  flow derives. The floorplan stops when the spine no longer holds the cells at 50% or the 400 crossing wires,
  when the tile columns no longer fill the die's width, when a port has no row, or when a row names no port.

Run G022
--------

G022 ran both floorplans in a scratch build of commit c41fd6f, with the tile's views taken at placement, which
give the tile's outline and pins as the final views do. The tile reported::

    synthesised cell area um2  3073.4
    core side needed um        75.870
    core side um               75.870
    tile side um               76.410 (fixed)

The top's floorplan of release 1.2's flow derived the same outline, since the spine is sized by its wires::

    top cell area um2     1376.0
    spine height by area  6.44
    spine height by wires 16.82
    spine height um       17.82
    die um                499.770 x 170.640

The pin table holds 371 signal pins, 218 on M4 and 153 on M6, with ``clk`` on M4 at x = 0, y = 92.352 to
92.376 um, as the integration notes give for release 1.2. The floorplan of commit 6a8d540, run in the same
build, placed the 371 pins from the table and wrote a ``2_floorplan.odb`` that is byte-identical to the
derived one, so every stage after it builds release 1.2's layout as before.

Each stop was seen once on a bad input, in scratch copies of the scripts:

=====================================  ===========================================================================
Bad input                              Message
=====================================  ===========================================================================
400 crossing wires raised to 440       the logic no longer fits the fixed spine: 1376.0 um2 of cells at 50% and 440
                                       crossing wires need 19.44 um, and the fixed die leaves 17.82 um between the
                                       tile rows
tile area growth 1.16 raised to 1.17   the logic no longer fits the fixed tile: 3073.4 um2 of synthesised cells,
                                       grown by 1.17, need a core of 76.410 um ... has 75.870 um
``clk`` row removed from the table     port clk has no row in the pin table
``clk`` row renamed ``clock``          the pin table names clock, which is not a port of aed_top
=====================================  ===========================================================================

The tile's fit test has no margin: release 1.2's synthesised cells need exactly the fixed core, so any growth
of the tile's logic stops the floorplan. The tile is frozen, so this is what a change of it must face.
