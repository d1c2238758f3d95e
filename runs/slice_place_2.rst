Slice and top sized for both utilization targets
================================================

The first sizing held the slice at 138.24 um, the height that left a strip
under the macro columns for the south port registers. At that height a slice
of 53% is 74 um wide, the top's band shrinks to 29 um and the top would need
95%, so the two targets were traded against each other (48.6% and 47.8%).

The sizing now takes the slice height as its free variable. For each height
in whole rows it finds the width that gives the slice 53% (in steps of
0.108 um, which keeps the M3 tracks), derives the top's outline at 1:2, and
keeps the shape whose worse error is smallest. It stops with the figures when
no shape holds both targets within 0.5 points, or when the outer macro
column, the south pins or the register port pins below the template tables
do not fit. The macro columns now stand 2.16 um above the core's south edge,
a multiple of both the row height and the M4 pitch, so their pins stay on
tracks. The halo covers the rows below them.

=====================  ============================  ============================
figure                 slice_place_1, top_place_4    slice_place_2, top_place_5
=====================  ============================  ============================
slice outline          80.784 um by 138.24 um        77.868 um by 131.49 um
slice utilization      48.6%                         53.0% of 10,140 um2
top outline            173.538 um by 347.076 um      167.706 um by 335.412 um
top band, north strip  56.496 um, 4.02 um            58.368 um, 4.002 um
top utilization        47.8%                         48.0% of 10,355 um2
slice WNS (ideal)      -7.2 ps                       +42.5 ps
slice overflow         0                             2
top clk WNS (ideal)    +110.5 ps                     +109.8 ps
top overflow           55                            104
=====================  ============================  ============================

Utilization is read at floorplan by the layout check, which now takes the
core's edge from the macros as well as the rows, since every row of the
slice is cut by the outer column. A row step of the slice height moves the
top by about one point and a width step by about half a point:

=============  ============  =================  ===============
height (um)    width (um)    slice utilization  top utilization
=============  ============  =================  ===============
131.22         77.976        53.0%              47.3%
131.49         77.760        53.0%              48.5%
131.49         77.868        53.0%              48.0%
131.76         77.652        53.0%              49.2%
=============  ============  =================  ===============

The outer column (126 um) keeps 1.89 um below it and 3.06 um above it
inside the core. All 609 rows of the slice and 1,240 rows of the top carry a
tap, and no place in a row lies more than 24.9 um from one. The 868 south
pins take 868 of the 2,136 M3 tracks along the edge.

.. image:: slice_place_2.png
   :width: 300

The slice's two overflowing edges lie at the outer column's east edge, in
the strip under the column, where the wires from the south pins below the
macros turn east::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    bbox = (16.5300, 0.0000) - (17.1000, 0.5700)

Raising the column to 4.32 um left the same two edges. A lower adjustment
on M2, M4 and M6 in that strip drew more wires into it (37 tracks over), and
a higher one pushed them out of the pin rows (44 tracks over), so neither
was kept. The top's overflow doubled with the new outline and is taken up
in top_place_6. Detailed routing of either level was not run.
