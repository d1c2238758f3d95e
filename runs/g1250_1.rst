Release 2.0: the first layouts at 800 ps
========================================

These runs were made in the working build, from commit bad9634 onwards, to take both levels through the flow at 800 ps, to sign each off once and to record their figures before the clean run. The budgets and the grid are derived in the plan (section 1.25 GHz grade).

Starting point
--------------

The final layout of the 1.1 slice was timed at 800 ps, slow corner, functional mode, with the grade's constraints and their new port budgets (485 ps outside the south edge, 315 ps outside the north edge, 400 ps on ``rst``). This was a timing session on the final netlist and parasitics of the clean run of 54cf490, outside the flow. Every port path passed, and only the counter pipeline missed::

    reg2reg -49.5      (s5 header through the increment to the counter file's write data)
    in hdr_valid* 48.6
    in hdr_data* 55.0
    in copy_credit 61.8
    in rst 63.3
    out copy_data* 87.7

Before the budgets were split again, the same layout at 888.9 ps left 32.5 ps on ``hdr_valid`` within its 273.9 ps inside, and 210.1 ps on ``north_hdr_data`` within its 563.9 ps. Those uses, about 241 ps and 354 ps, and the top's 437 ps on the header bus set the split.

Slice
-----

The grade synthesizes the 1.1 RTL at 800 ps to 10,501 cells (10,387 at 888.9 ps), and the floorplan check reads 53.0%. The flow's first placement, before any setup repair, missed on the copy output register::

    u_rewriter.copy_data[143]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  710.18  754.28  -44.10 (VIOLATED)
    Startpoint: u_walker.path_copy[60]$_DFF_P_

The path runs from the path register through ten gates of RVT, most of them x1 and xp33 sizes. The flow repairs setup only after the tree, with every threshold allowed, so the run went on unchanged. The repair after the tree took the slice to +20.8 ps at SS and +7.1 ps of hold at FF, and detailed routing to +26.1 and +6.5 ps with no router violation. No setting of the slice changed, and no RTL patch was needed. The worst path after routing is the counter file write again, now at +36.5 ps in a timing session of the routed layout.

Top
---

The top was synthesized after the finished slice, with its slow view, and laid out with the 1.2 floorplan, pins and tree settings. Its first pass ran with a grid script that was being rewritten for the bump map. The grid stage ran again with the finished script, produced the same database, and every later stage found its inputs unchanged.

Sign-off
--------

``signoff run signoff/stu_slice_1250.toml --record``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.84871 % (at most 1), 5.94 mV at clkbuf_macro_2 (40.122, 120.42)
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS stu_slice_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/fagaras_stu_1250.toml --record`` was started 20 s after the slice's run, to save time. Its power, IR and levels checks read the slice's report while the slice's run was still writing it, and failed::

    PASS  frozen       4 of 4 items passed
    ERROR power        0 of 1 items passed, 2300 s
            error run: macro.report: there is no file build/signoff/stu_slice_1250/report.json
    ERROR levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL fagaras_stu_1250 (not signed off): 27 passed; failed: power, ir, levels

Every other check passed, among them the frozen check against the final top of release 1.2 (0 changes to ports, pins, pin order and outline). The three checks were run again once the slice's report stood (``--only power,ir,levels --record``, in a folder of their own)::

    PASS  power        4 of 4 items passed, 1440 s
            total: 157.7 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           2 of 2 items passed, 1605 s
            drop/VDD: 1.6634 % (at most 2), 11.6 mV at u_slice3 (128.772, 265.887)
            drop/VSS: 1.5213 % (at most 2), 10.6 mV at u_slice0 (38.934, 123.951)
    PASS  levels       1 of 1 items passed, 0 s

The power rose 10.7% against release 1.2, and the top's drop at the bumps, on the grid drawn at the floorplan, came out 0.11 points under the 1.2 top's at 11% less power. With the slice's drop the sums are 2.51% on VDD and 2.11% on VSS. ``make signoff`` now starts a top's run only after its slice's run has ended.

.. list-table:: Release 2.0 against release 1.2, sign-off figures
   :header-rows: 1

   * - Figure
     - ``stu_slice_eco1`` (1.2's slice)
     - ``stu_slice_1250``
     - ``fagaras_stu_eco2``
     - ``fagaras_stu_1250``
   * - period
     - 888.9 ps
     - 800 ps
     - 888.9 ps
     - 800 ps
   * - setup at SS, 5% OCV
     - +34.8 ps
     - +30.1 ps
     - +130.0 ps
     - +55.5 ps
   * - hold at FF
     - +9.8 ps
     - +6.4 ps
     - +13.6 ps
     - +10.0 ps
   * - cells at synthesis
     - 10,383
     - 10,497
     - 15,934
     - 16,076
   * - cell area
     - 2,647.7 um²
     - 2,596.0 um²
     - 4,677.5 um²
     - 4,623.1 um²
   * - power on the workload (estimate)
     - 31.3 mW
     - 34.7 mW
     - 142.4 mW
     - 157.7 mW
   * - static IR drop, VDD and VSS (estimate)
     - 0.76% and 0.53%
     - 0.85% and 0.59%
     - 1.77% and 1.66%
     - 1.66% and 1.52%
   * - clock slew at TT
     - 
     - 40.7 ps
     - 
     - 41.0 ps

1.x rebuilt with the shared scripts
-----------------------------------

The grade shares the constraints, the level setups and the make rules with releases 1.0 to 1.2. After those changes ``make final-slice final-top eco-final-slice eco-handoff-slice eco-top eco2-top`` in the working build rebuilt the final DEF, GDS, SPEF and netlist of each level of each release, and the 1.1 slice's LEF, Liberty and parasitics, byte for byte equal to those of the clean run of 54cf490.

Own checks in the working build
-------------------------------

``make own-checks RELEASE=2.0`` passed every check but the IR sum, which had no sign-off report yet, and ``grade-reset-netlist``, whose first attempt ran beside another run of the same target in the same folder and found its simulation builds half written. Run alone, it passed.

CI rehearsals
-------------

The first rehearsal of ``.ci/run`` in a fresh clone with an empty ``HOME`` ran the sign-off checks one configuration after another, beside the two sign-off runs above. It had spent 45 minutes when it reached the fourth configuration and was stopped. The 1.0 benches build and run in about two minutes, but each build of the 1.1 testbench, whose largest generated C++ file is 20.8 MB against 8.9 MB for 1.0, took 15 to 20 minutes of one core.

The second rehearsal ran the seven sign-off runs and the layout steps four at a time, beside the clean run's layouts, and passed in 2,553 s::

    stu_slice         bench 148 s
    fagaras_stu       bench 107 s
    stu_slice_eco1    bench 1151 s
    fagaras_stu_eco1  bench 1194 s
    fagaras_stu_eco2  bench 1224 s, started last
    stu_slice_1250    bench 1103 s, mutants 1398 s, coverage 1578 s
    fagaras_stu_1250  bench 1304 s, mutants 1338 s, coverage 1568 s

``fagaras_stu_eco2`` waited for a free job, so CI now starts all eight at once.

Not checked here
----------------

The clean run from a fresh clone is recorded in runs/g1250_2.rst. The SRAMs have typical views only, so every timing and power figure through them is an estimate.
