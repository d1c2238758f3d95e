Top IR drop fed at bump points
==============================

The sign-off command feeds each supply net of ``fagaras_stu`` over its block pins, which are the M9 straps of the mesh, so the top's figure of 1.12% assumes that the chip holds every M9 strap at the supply along its length. To see how much rests on that, the power and IR checks were run once more with ``power.sources`` at 32 points a net, standing for bumps 40 um apart in each net: VDD at x of about 20, 60, 100 and 140 um and VSS at about 40, 80, 120 and 160 um, each on the nearest strap of its net, at every 40 um of y. The configuration was a scratch copy of ``signoff/fagaras_stu.toml`` and the run was ``--only power,ir`` on the top's layout of the previous sign-off (commit 021f99a, whose grid scripts are unchanged since).

::

    FAIL  ir           0 of 2 items passed, 375 s
            fail drop/VDD: 2.7467 % (at most 2), 19.2 mV at u_slice2 (38.934, 265.887)
            fail drop/VSS: 4.3777 % (at most 2), 30.6 mV at u_link_a.u_template.u_macro (8.36, 25.632)

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD drop
     - VSS drop
   * - every M9 strap along its length (sign-off configuration)
     - 1.12%
     - 1.12%
   * - 32 points a net, 40 um apart
     - 2.75%
     - 4.38%

The block draws about 143 mW on 0.056 mm², about 2.5 W/mm², and the worst VSS point lies under the link A template table at the west end of the band, 30 um from the nearest feed point. The sign-off configuration keeps the block-pin feed, because the block's supply pins are its M9 straps and the chip's own grid above them is outside this project. The integration notes state the assumption, and that a chip which contacts the straps only at bumps of this pitch must budget for the higher drop. Nothing was changed in the layout.
