Top placement: the feedthrough hops and the gap above the template tables
=========================================================================

The first three runs placed a synthesis of the RTL as it then stood, made
with the project's synthesis script; the fourth placed the netlists of
commit 5d9cbf4. All are timed at the slow corner with ideal clocks and the
slice's slow view.

.. image:: top_place_4.png
   :width: 250

In the first run the 10 um hop from a far slice's south pin to the near
slice's north pin was repaired into a chain of eight buffers through the
band, because the slice's ports had no buffer and its timing view gave the
hop the long leg inside the slice as load::

    218.22  218.22 ^ u_slice2/copy_data[97] (stu_slice)
    112.81  331.03 ^ load_slew9656/Y (BUFx3_ASAP7_75t_R)
    ...
     14.02  939.79 ^ u_slice0/north_copy_data[97] (stu_slice)
    -311.20   slack (VIOLATED)

The slice flow now puts a buffer on every port before placement, so the top
sees one small load or one strong driver at each pin. The remaining
overflow then sat above the template tables, where the wires to the near
slice's south pins over the tables had 4 um. The tables moved to the west
edge, the register port's pins pass below and above them, and the gap above
the tables grew to 8.64 um.

=====  ====================================  ============  ========
run    change                                clk WNS (ps)  overflow
=====  ====================================  ============  ========
1      first placement                       -311.2        3,874
2      buffer at every slice port            +82.9         308
3      tables at the west edge, 8.64 um gap  not read      127
4      sized from the current synthesis      +110.5        55
=====  ====================================  ============  ========

Run 4 reaches 47.8% utilization at floorplan (target 48%), places 608 ties
beside the far slices' pins and stitches 8 chains through 7,810 scan flops,
the lockup latch and slices 0 to 3. Its tightest area is at the inner corner
of slice 1::

    [INFO GRT-9011] Tightest area (92.3, 53.6) (94.6, 55.9) um: 103% of what detailed routing can fill; 0.1% of the die is above 100%.

The path delay group still fails by 1.8 ns: ``scan_en``, which the flow's
constraints leave free with an input delay on ``clk``, reaches the scan
enable of the ``reg_clk`` flops under the bound of one ``clk`` period that
covers the crossings. It is a constraint matter and is not counted in the
clk figures above. Hold, routing and the clock tree were not run.
