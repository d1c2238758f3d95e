Slice routing
=============

The routing stage (``make route-slice``) starts from the clock tree stage.
It routes globally on M2 to M6, repairs setup and hold on the global routes,
checks antennas, routes in detail on M2 to M6, repairs timing again on
extracted wires, adds fillers and writes the routed database, DEF and netlist
to ``build/stu_slice/5_route``. The kit has no antenna rules and no diode
cell, so the antenna check finds nothing and a repair would use bridges.

The first detailed route left 450 violations, all on M4 at the east face of
the counter file::

    Violations left: 244 Metal Spacing on M4, 97 Lef58SpacingEndOfLine on M4, 48 Corner Spacing on M4, 48 Lef58EolKeepOut on M4, 12 Lef58EolKeepOut on M5, 1 Lef58SpacingEndOfLine on M5.
      25 at ( 37.56 89.48 ) - ( 37.66 90.72 ): pins or wires hemmed in by obstructions or supply wires

The kit's ``fakeregfile_128x64`` view starts its M4 obstruction 100 nm
inside the pin edge but runs its supply bars out to 48 nm from it, and a
third of its pins lie in line with a bar end. The router takes the open
strip in front of the obstruction as room to reach the pins and meets the
bar ends there. The RAMs' obstruction covers their whole M4, pin strip
included, so the router keeps out of it. Neither vias kept inside the pins
nor wires off the tracks changed the count. The flow now writes a copy of the register file's view at run time
(``flow/macro_lef.py``) in which the bars start where the M4 obstruction
starts, 100 nm from the edge, and reads it in place of the kit's. Size,
signal pins and obstructions are unchanged. The register file has no drawn layout
in the kit, so the copy hides nothing of it.

That left four violations where stacked macros meet, between the wire to the
lowest pin of the upper macro and the top of the lower one. The macros of a
column now stand 96 nm (two M4 tracks) apart, which the sizing counts.

=========================================  ============  ============  ============
figure                                     kit view      trimmed bars  final
=========================================  ============  ============  ============
router violations                          450           4             0
setup WNS at the slow corner (extracted)   -11.0 ps      -4.6 ps       +25.7 ps
setup TNS at the slow corner               -45.6 ps      -18.0 ps      0
hold WNS at the fast corner (extracted)    +3.6 ps       +3.7 ps       +8.4 ps
repair on global routes and after routing  no            no            yes
=========================================  ============  ============  ============

::

    [INFO RCX-0911] Round 1 kept: setup slack 25.670, total 0.000, hold slack 8.429, pins at or over limits 0.
    Total wire length = 205883 um.
    Total number of vias = 172900.
    [INFO DPL-0001] Placed 123029 filler instances.

The stacking gap moved the placement and the tree a little. The new figures
of those stages, against slice_place_2 and slice_cts_1:

==================================  ============  =================
figure                              before        with the gap
==================================  ============  =================
placement WNS (ideal clocks)        +42.5 ps      +29.7 ps
placement overflow                  2             3
tree setup WNS, slow                +9.3 ps       +4.8 ps
tree hold WNS, fast                 +7.1 ps       +7.1 ps
register skew (slow, fast)          18.6, 16.0    29.0, 19.8 ps
macro latency, slow                 217 to 254    231 to 271 ps
port register spread (slow, fast)   8.0, 9.9 ps   17.2, 12.0 ps
hold buffers                        1,199         1,922
==================================  ============  =================

The placement's overflow now lies in the logic at (46.7, 73.0) um, and the
global route before detailed routing ended with 4 tracks over the adjusted
capacity, all with free tracks. The top was placed again on the new slice
views. Its synthesis now holds 3,489 um2, so it reads 48.1% at floorplan
with the committed sizes, and it still routes globally without overflow,
with clk met by 98.1 ps.

.. image:: slice_route_1.png
   :width: 300

Sign-off was not run on the routed slice. Its configuration names the
layout in a final folder that no stage writes yet, and it must name the
register file's trimmed view as that macro's LEF, or its routing and macro
checks will read the kit's view. Timing rests on the flow's extraction and
on the macros' typical view, so it is an estimate.
