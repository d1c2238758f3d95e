Slice placement from the first full synthesis
=============================================

The slice was taken from its synthesized netlist (5,095 flops, input queue
depth 8) through floorplan, power grid and global placement with the flow at
commit 5d9cbf4. Timing is at the slow corner with ideal clocks, the flow's
constraints and estimated wires after global route.

.. image:: slice_place_1.png
   :width: 300

=========================  ==============================
figure                     value
=========================  ==============================
outline                    80.784 um by 138.24 um
utilization at floorplan   48.6% (target 53%)
cell area after repair     2,512.5 um2, 16 buffers added
worst setup slack          -7.2 ps, TNS -7.2 ps
global route overflow      0
scan                       8 chains, 5,095 flops
=========================  ==============================

The only failing endpoint is the walker's credit counter::

    u_walker.credit_count[2]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R)  821.00  828.18   -7.17 (VIOLATED)

No timing repair runs before the clock tree, so this path is left to the
clock tree stage. The macro columns route: the tightest area of the global
route lies in the logic, not at the pin channel::

    [INFO GRT-9011] Tightest area (46.7, 94.6) (49.0, 96.9) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

Utilization misses its target. The slice holds 2,239 um2 of cells (with
scan flops) against the 2,800 um2 that the floorplan was planned for. At 53%
the slice would be about 69 um wide, since the macro columns fix its height
at 138.24 um. The top's outline is then 150 um by 300 um, and its band cannot
hold the top's cells at 48%. The sizing script shares the error between the
two levels. The miss stands in the pending list until the specification's
targets are set against the synthesized sizes.
