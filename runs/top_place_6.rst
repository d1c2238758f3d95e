Top placement without overflow
==============================

Run 5 placed the top at the outline of slice_place_2 with the settings of
run 4 and overflowed by 104 tracks. All of it was on horizontal edges, most
in the top 18 um of the band between x = 50 and 100 um, and the rest at the
east edge of the second template table. The placer had filled the band's top
rows up to the slices' halo, and the registers that feed the slices' south
pins stood near their sources, so their outputs ran along those rows::

    net1837: u_dispatch.east_data[214] at (37, 55) -> 3 buffers along y = 55 -> u_slice1/hdr_data[214]
    [INFO GRT-9011] Tightest area (75.2, 54.7) (77.5, 57.0) um: 103% of what detailed routing can fill

In the route guides of that area the top's own logic took 44% of the
horizontal length, the egress buffers 25%, the column registers 13%, the
wires to slice 0 12% and the ungated and gated clocks 3%. The demand did not
come from one bus. A trial with the east column at R0 routed the same length
there and ended with 28 edges short of tracks, and a slice byte order that
lowers the busiest cut of the band from 1,388 to 1,188 nets left the
overflow at 100 to 105 tracks. Neither was kept.

The placement now spreads the cells where the routes crowd:

* global placement swells cells where the estimated routes pass 60% of the
  capacity (``routability_target``), not 100%;
* the top 12 um of the band is held to 30% density while the cells spread
  (``pin_crowd_depth``, ``pin_crowd_density``); the blockage is removed before
  legalization, so ties and repair buffers can still use those rows;
* the gap above the template tables grows from 8.64 to 11.52 um
  (``table_clearance``). It carries the wires from slice 0's pins above the
  tables, and the register port's pins below the tables keep 2.35 um for
  the 2.02 um they need.

Each change was judged over three to six seeds of the placer, each run a
full global placement and route. The rows for the target alone and for the
first two combinations ran with the trial byte order, the others with the
slice's own:

==================================================  =================
settings                                            overflow (tracks)
==================================================  =================
run 5                                               88 to 113
density 0.70 or 0.50                                74 to 137
routability target 0.6                              0 to 6
blockage of 8 um at 40%                             48 to 70
target 0.6, blockage of 8 um at 40%                 0 to 1
target 0.6, blockage of 10 um at 35%, gap 11.52 um  0 to 1
target 0.6, blockage of 12 um at 30%, gap 11.52 um  0, 0, 0, 0, 0, 1
==================================================  =================

A 6 um channel between the tables, and a smaller capacity cut on M6 over them
(118 to 132 tracks over), did not help. The remaining single track in seed 6
lies at the second table's east edge, where only M6 runs over the macro.
The flow uses the placer's default seed, which is seed 1.

=========================  =============  =============
figure                     run 5          run 6
=========================  =============  =============
overflow                   104            0
tightest area              103%           91%
clk WNS (ideal clocks)     +109.8 ps      +104.4 ps
cell area after repair     4,155.2 um2    4,209.3 um2
utilization after repair   53.7%          54.2%
global route wire length   not read       360,328 um
=========================  =============  =============

::

    Total          2680401        527095           19.66%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (30.8, 42.2) (33.1, 44.5) um: 91% of what detailed routing can fill; 0.0% of the die is above 100%.

.. image:: top_place_6.png
   :width: 300

The picture is now drawn at 0.2 um a pixel, the coarsest at which the
viewer still draws standard cells. The ``scan_en`` path of run 4 still fails
the path delay group by 1.9 ns, which the constraints must settle. Hold, the
clock tree and routing were not run at the top.
