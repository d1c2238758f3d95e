Releases 1.3 and 2.3: clean sign-off
====================================

``make signoff SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 9365154 with an empty build folder, from 00:06 to 01:56, and exited with status 0 after 6,608 s: 10 minutes for the layouts of both levels of both grades, 1 h 27 min for the four sign-off runs, two at a time, and 13 minutes for the own checks and bus plans of both releases. The clone had no lock folder beside it, so every run reports its lock check as not applicable; the lock was compared in the working checkout, where it passes. Every final DEF and GDS equals the working build's of runs/mend_1.rst.

A first attempt at commit aca4cfb was stopped after 17 minutes, before any sign-off run ended, so that the run would hold the reset test with its new bad copies.

The run recorded its figures, so its record check was not applicable; ``runs/signoff.csv`` holds them since commit b947ab6. The release bars compare the figures with that record and cannot record themselves, and they ran in a second clean run (below).

.. list-table:: Sign-off of the clean run
   :header-rows: 1

   * - Configuration
     - Release
     - Verdict
     - Setup at SS
     - Hold at FF
     - Port registers against the mean clock
   * - ``stu_slice``
     - 1.3
     - SIGNOFF PASS, 28 passed
     - +12.9 ps
     - +8.5 ps
     - 9.1 ps
   * - ``fagaras_stu``
     - 1.3
     - SIGNOFF PASS, 29 passed
     - +128.8 ps
     - +10.7 ps
     - 3.7 ps
   * - ``stu_slice_1250``
     - 2.3
     - SIGNOFF PASS, 27 passed
     - +28.3 ps
     - +7.2 ps
     - 6.8 ps
   * - ``fagaras_stu_1250``
     - 2.3
     - SIGNOFF PASS, 28 passed
     - +34.3 ps
     - +13.1 ps
     - 6.6 ps

The last lines::

    stu_slice_1250       SIGNOFF PASS stu_slice_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fagaras_stu_1250     SIGNOFF PASS fagaras_stu_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    stu_slice            SIGNOFF PASS stu_slice: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    fagaras_stu          SIGNOFF PASS fagaras_stu: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The frozen checks of release 1.3 found no change in ports, pins, pin order or outline against release 2.3 at either level. Coverage was 100% of lines and branches at both levels of both grades. The slices' mutants were caught 30 of 30 and 20 of 20 in control logic, 19 of 20 by the design's own bench (mutant 106, ``performed`` held at 0 where it ends a table access, is caught by the slice-alone bench), and the tops' 29 of 30 and 20 of 20 (mutant 4, ``accept`` held at 1 as the capture condition of the configuration master's registers, which is equivalent at every port). Power on the workload is 31.39 and 35.02 mW a slice and 142.5 and 159.2 mW for the block, estimates.

Own checks
----------

Every own check passed on both releases, each after its bad cases had failed as they must: 17 of 17 on release 1.3 and 18 of 18 on release 2.3, which adds ``check-spares``. The lines of 2.3::

    check-ir             PASS  PASS ir: 6 passed, 0 failed
    check-clock-slew     PASS  PASS clock slew: 12 of 12 trees within their limit, worst 61.7 ps at fagaras_stu func slow clkbuf_leaf_30_clk/A (BUFx4_ASAP7_75t_L)
    latency              PASS  PASS latency: every slice within 15 cycles, and the netlist equal to the RTL
    flat-timing          PASS  PASS flat budgets: 33008 arrivals and requirements within the slice's budgets, 7096 untimed pins (tied, open or held)
    check-bump-map       PASS  PASS check-bump-map: 36 VDD, 45 VSS bumps, each on an M9 strap of its own net
    counter-reset        PASS  seed 3     1399 ms  BENCH PASS
    grade-reset          PASS  start 8          3838 ms  BENCH PASS
    grade-reset-netlist  PASS  start 2         31054 ms  BENCH PASS
    check-spares         PASS  PASS fagaras_stu dont_touch: 672 spare gates and ties dont_touch, 84 spare flops free

The IR sums are 2.270% on VDD and 1.905% on VSS in release 1.3, and 2.532% and 2.122% in release 2.3 (estimates). The bus plans of both releases were written from this run.

Against the releases they replace
---------------------------------

.. list-table:: Releases 1.3 and 2.3 against 1.2 and 2.1, sign-off of each level and flat timing
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Release 2.1
     - Release 2.3
   * - slice setup at SS, hold at FF
     - +34.8 ps, +9.8 ps
     - +12.9 ps, +8.5 ps
     - +43.2 ps, +8.8 ps
     - +28.3 ps, +7.2 ps
   * - top setup at SS, hold at FF
     - +130.0 ps, +13.6 ps
     - +128.8 ps, +10.7 ps
     - +29.4 ps, +10.8 ps
     - +34.3 ps, +13.1 ps
   * - least flat margin at a slice pin, setup at SS
     - not recorded
     - 49.0 ps (``u_slice1/north_hdr_data[218]``)
     - 41.5 ps (``u_slice1/hdr_data[247]``)
     - 31.0 ps (``u_slice0/pass_valid``)
   * - least flat margin at a slice pin, hold at SS and FF
     - 2.1 ps (``u_slice1/pass_data[66]``)
     - 6.1 ps and 2.3 ps (``u_slice0/pass_da_index[4]``)
     - 0.0 ps and 2.5 ps (``u_slice1/pass_da_index[5]``)
     - 6.2 ps and 5.1 ps (``u_slice1/pass_data[165]``, ``u_slice1/copy_data[16]``)
   * - power on the workload (estimate)
     - 142.4 mW
     - 142.5 mW
     - 158.3 mW
     - 159.2 mW

Three figures lost more than 5 ps. Both slices were synthesized and placed again, since the mend took the reset off the answer registers of the slice's configuration, and release 1.3's slice also took the scripts and grid of the 1.25 GHz grade. The slice's setup fell by 21.9 ps in release 1.3 and 14.9 ps in release 2.3. The worst paths are now input paths inside the slice's budgets, from ``hdr_valid[0]`` to the clock gate enable of an input queue entry (1.3) and from ``hdr_data[58]`` to the header station (2.3), which the slice budgets of the Plan bound in every placement. The least flat setup margin of release 2.3 fell by 10.5 ps, at ``u_slice0/pass_valid``, an output of the passed-copy station. All three are met.

Release bars
------------

``make signoff SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit b947ab6, which adds the record to 9365154 and changes no input of a layout or a sign-off run, from 01:45 to 03:13, alone on the machine but for the hand-off runs of the first clone, and exited with status 0 after 5,289 s. It built every final DEF and GDS equal to those of the first run, gave SIGNOFF PASS on all four configurations with the release bars, every figure within 2% of the record, and passed every own check again, 17 of 17 and 18 of 18::

    stu_slice_1250       SIGNOFF PASS stu_slice_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    fagaras_stu_1250     SIGNOFF PASS fagaras_stu_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    stu_slice            SIGNOFF PASS stu_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    fagaras_stu          SIGNOFF PASS fagaras_stu: 30 passed; not applicable: lock, antenna, rebuilt, faults

The bus plans were written again from this run and differ from those of the first only in the commit that they name.

Hand-off
--------

``make handoff`` and ``make check-handoff``, with ``RELEASE=1.3`` and ``RELEASE=2.3``, ran in the clone of the first run on its layouts, and passed 75 and 81 checks. The 2.3 set has the spare list and the dont_touch settings of each level, whose bad case (a line left out) failed as it must. The pin files of the two grades are equal at both levels.

Not run here: CI, which runs on the landing. A rehearsal of ``.ci/run`` at commit 9365154 in a fresh clone with an empty ``HOME``, beside this run, passed in 1,773 s; its longest part was the coverage build of the 2.3 testbench (1,723 s), and the mutants of both 2.3 levels took 1,597 and 1,609 s.
