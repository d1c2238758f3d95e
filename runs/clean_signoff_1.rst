First make signoff from a clean checkout
========================================

``make signoff`` ran in a fresh clone of commit f6e4070 with an empty build folder, synthesis at 4 threads and layout at 8. It rebuilt both levels from the RTL to GDS, ran the sign-off command on each, the own checks and the bus plan, in 1,811 s. The layout of both levels took about 3 minutes, the sign-off of the slice about 10 and that of the top about 14. The build order was explicit for the first time: the top was synthesized and laid out after the slice's final views.

::

    FAIL  record       20 of 21 items passed, 0 s
            fail cell_area_um2: 2657.8, recorded as 2748 (within 55)
    SIGNOFF FAIL stu_slice (not signed off): 28 passed; failed: record
    FAIL  levels       0 of 1 items passed, 0 s
            fail stu_slice: build/signoff/stu_slice/report.json says FAIL
    FAIL  record       20 of 22 items passed, 0 s
            fail cell_area_um2: 4423.9, recorded as 4585.2 (within 91.7)
            fail synth_cells: 15939, recorded as 16312 (within 326)
    SIGNOFF FAIL fagaras_stu (not signed off): 28 passed; failed: levels, record

    check-clock-slew     FAIL  FAIL clock slew: 10 of 12 trees within their limit, worst 85.0 ps at
                               stu_slice func slow clkbuf_macro_0/Y (BUFx4_ASAP7_75t_L)

Every check of both levels passed but ``record``, and the top's ``levels``, which only repeats the slice's verdict. The recorded figures came from the stage-by-stage build of the previous sign-off, in which the top had been synthesized without the slice's timing view. With the view, the top synthesizes to 15,939 cells rather than 16,312, and both levels come out with 2 to 4% less cell area. These figures are recorded again from the final clean run.

The clock slew check, new in this run, measured 85.0 ps at the output of each SRAM's own clock buffer at the slow corner, against the limit of 80 ps. The buffers took the master of the nearest leaf buffer, a ``BUFx4`` here, which drives a 25 fF SRAM clock pin too slowly. Each level now names a ``BUFx8`` for the SRAM clock pins. With it, the top's ``BUFx4`` above the leaves that also fed the two template tables reached 92 ps, so the buffer that drives an SRAM buffer's feed is now swapped to the root buffer's size (commit 8a9330a).

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous sign-off (stage by stage)
     - This run
     - After the clock fix (development build)
   * - slice setup and hold, sign-off
     - +26.6 and +9.7 ps
     - +27.1 and +9.9 ps
     - not run
   * - top setup and hold, sign-off
     - +124.7 and +9.8 ps
     - +119.9 and +8.9 ps
     - not run
   * - worst clock slew, both levels
     - not measured
     - 85.0 ps
     - 64.6 ps
   * - least flat hold margin at a slice pin
     - 1.3 ps
     - 6.7 ps (``u_slice1/pass_data[111]``)
     - 2.8 ps (``u_slice1/pass_data[144]``)

Flat timing, SLVT share, IR sum, scan shift of all chains and the floorplan checks passed. The own checks of this run did not yet include the four-state reset check, the latency simulation or the trace check, which were added to them afterwards.
