Top routing and finishing
=========================

The routing stage (``make route-top``) routes the top globally on M2 to M7
around the four slices, repairs setup and hold on the global routes, checks
antennas, routes in detail and repairs timing again on extracted wires. The
finishing stage (``make final-top``) adds fill, checks both supply nets,
writes the final DEF, netlist and SPEF to ``build/fagaras_stu/final`` and
streams the GDS with the slices' own GDS merged in. The kit has no antenna
rules, so both antenna checks find nothing. Every run below routed with no
router violations.

The first route on the routed slice views met setup by 49.5 ps, but the
router had put buffers on 1,176 nets into or over the slices against
crosstalk, which no limit asks for. Each hop across the row channel, a
10 um wire from a near slice's north pin to the far slice's south pin,
carried two of them::

    69.85  629.82 ^ u_slice1/output1113/Y (BUFx3_ASAP7_75t_R)
   107.65  737.48 ^ wire16489/Y (BUFx8_ASAP7_75t_R)
    45.12  782.59 ^ load_slew15383/Y (BUFx2_ASAP7_75t_R)
    42.41  825.00 ^ u_slice3/hold5411/Y (BUFx2_ASAP7_75t_R)

The hop then took 150 ps of the 300 ps that the slice budgets leave outside
a north pin, and flat timing found the far slices' inputs over that budget
by up to 9 ps in the shift mode. The crosstalk cures are now off on those
nets (the tools' README gives the setting), and the hops are plain wires.

Sign-off's electrical group then found seven ports that meet logic with no
buffer between (``egress_a_ready``, ``egress_b_ready``, ``ingress_valid``,
``reg_ack``, ``reg_req`` and two more). The placement now puts a buffer on
every port before global placement, as the slice does, and one on each scan
input once the chains are stitched, because ``scan_in[0]`` still met the
first register of its chain. Setup at the slow corner fell from 139.7 to
102.7 ps, with the worst path ending at a template table's address pin, and
the top needs 2,970 fewer hold buffers, since the input ports' hold paths
now have the buffer's delay.

===============================  ==============  ==============  ==============
figure                           cures on        cures off       port buffers
===============================  ==============  ==============  ==============
placement WNS, ideal clocks      not read        -22.3 ps        +25.8 ps
setup WNS, slow (extracted)      +49.5 ps        +139.7 ps       +102.7 ps
hold WNS, fast (extracted)       +8.6 ps         +8.9 ps         +6.8 ps
hold buffers                     7,944           7,077           4,107
cell area after routing          not read        4,402 um2       4,202 um2
router violations                0               0               0
flat budgets on slice pins       2 pins over     pass            pass
===============================  ==============  ==============  ==============

The last column is the committed flow. Its placement routes globally with
4 tracks over the adjusted capacity, all on M6 with free tracks, and the
detailed route ends as follows::

    Total wire length = 310517 um.
    Total number of vias = 274338.
    [INFO DPL-0001] Placed 232556 filler instances.
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The routed top holds 24,732 cells in 4,202 um2, 18% more than at global
placement (3,565 um2 with the port buffers), which is 54.2% of the placeable
core with the template tables. Of these, 4,107 are hold buffers. About 770
stand ahead of the input port buffers, whose budgets start at the mean clock
arrival with no hold credit, and most of the rest sit on scan paths between
registers under different clock gates and on the egress registers.

.. image:: top_route_1.png
   :width: 300

The GDS holds 186 cells under ``fagaras_stu`` with the slices' layout
merged in as it was streamed, and the template tables as empty cells,
because the kit has no layout for them. The cures-on run also left 54
buffers that drive nothing after its repair on extracted wires, and the
committed flow leaves none.

Sign-off of the top has run all of its timing groups and the placement,
macros, grid, routing and antenna checks, on the committed layout.

=============  =====================================================
group          result
=============  =====================================================
slack          42 of 42, setup +106.1 ps (func, SS), hold +5.9 ps (FF)
clocks         16 of 16, clock skew 21.2 ps, port skew 8.8 ps
electrical     13 of 13
parasitics     3 of 3
sdc            21 of 21
constrained    19 of 19
exceptions     3 of 3
corners        11 of 11
placement      4 of 4
macros         11 of 11
grid           7 of 7
routing        6 of 6
antenna        no rules in the kit
=============  =====================================================

The first parasitics run found 608 loaded nets without parasitics: the ties
beside the far slices' pins had nets named like their own cells. The nets
are now named apart. Slack first failed on two items of the constraints,
which the flat timing record describes, and passed once they were changed.
DRC, LVS, power, IR drop and the logic and function groups were not run on
the top.
