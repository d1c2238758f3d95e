Release 2.0: the clean run
==========================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit edfed33 with an empty build folder, and exited 0 after 9,126 s. It rebuilt releases 1.0 to 1.2 through their ECO stages and both levels of release 2.0 from the RTL, ran the sign-off command with the release bars on all seven configurations, two at a time, and then the own checks and the bus plans of releases 1.2 and 2.0. The clone had no lock folder beside it, so every run reports its lock check as not applicable; the lock was compared in the working checkout, where it passes.

Layouts
-------

The final DEF, GDS, SPEF and netlist of every level of releases 1.0, 1.1 and 1.2 are byte for byte equal to those of the clean run of 54cf490 (runs/eco2_2.rst), and those of both levels of release 2.0 to the working build's (runs/g1250_1.rst).

Sign-off
--------

.. list-table:: Verdicts with the release bars
   :header-rows: 1

   * - Configuration
     - Release
     - Verdict
     - Setup at SS
     - Hold at FF
   * - ``stu_slice``
     - 1.0
     - SIGNOFF PASS, 28 passed
     - +34.6 ps
     - +9.7 ps
   * - ``fagaras_stu``
     - 1.0
     - SIGNOFF PASS, 29 passed
     - +130.6 ps
     - +13.6 ps
   * - ``stu_slice_eco1``
     - 1.1
     - SIGNOFF PASS, 29 passed
     - +34.8 ps
     - +9.8 ps
   * - ``fagaras_stu_eco1``
     - 1.1
     - SIGNOFF PASS, 29 passed
     - +130.6 ps
     - +13.6 ps
   * - ``fagaras_stu_eco2``
     - 1.2
     - SIGNOFF PASS, 30 passed
     - +130.0 ps
     - +13.6 ps
   * - ``stu_slice_1250``
     - 2.0
     - SIGNOFF PASS, 28 passed
     - +30.1 ps
     - +6.4 ps
   * - ``fagaras_stu_1250``
     - 2.0
     - SIGNOFF PASS, 30 passed
     - +55.5 ps
     - +10.0 ps

Every report says ``"release": true`` and lists nothing as not run. No configuration has a pending row. The last lines of the two runs of release 2.0::

    SIGNOFF PASS stu_slice_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fagaras_stu_1250: 30 passed; not applicable: lock, antenna, rebuilt, faults

Own checks
----------

Every own check passed on release 1.2 (13 of 13) and on release 2.0 (15 of 15), each after its bad cases had failed as they must. The figures of release 2.0:

.. list-table:: Own checks of release 2.0 in the clean run
   :header-rows: 1

   * - Check
     - Result
   * - ``check-slvt``
     - 0.61% slice, 0.16% top, 0.46% flat
   * - ``check-ir``
     - slice 0.849% and 0.586%, top 1.663% and 1.521%, sums 2.512% and 2.107% on VDD and VSS (estimates)
   * - ``check-scan-slice``, ``check-scan-top``
     - 8 of 8 chains at each level
   * - ``check-clock-slew``
     - 12 of 12 trees within 80 ps, worst 62.2 ps (slow corner, ``func``, a credit counter of ``u_dispatch``)
   * - ``reset-check``, ``reset-check-bad``
     - passed, and failed on its patched copy
   * - ``latency``
     - 11, 11, 13, 13 cycles on the RTL and on the final netlists
   * - ``flat-timing``
     - setup and hold met in 4 of 4 runs, 33,008 arrivals and requirements within the slice budgets
   * - ``check-floorplan``, ``check-floorplan-top``
     - 7 of 7 and 8 of 8; utilization 53.0% and 48.1%
   * - ``check-bump-map``
     - 36 VDD and 45 VSS bumps, each on an M9 strap of its net
   * - ``grade-reset``, ``grade-reset-netlist``, ``grade-reset-bad``
     - 9 of 9 runs on the RTL and 3 of 3 on the final netlists passed, and every run failed on the patched copy

The bus plans of both releases were written again. Their flat timing reports have the digests of the working build's, so only the commit in their first paragraph changed.

Hand-off
--------

The clean clone was then brought to commit e916895, which changes no input of a layout, and ``make handoff check-handoff`` built and read back the sets of release 1.2 and of release 2.0 in that build, 75 checks passed for each. The set of release 2.0 holds the GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both modes for both levels, the pin files, the scan chain reports, the bus plan of the grade and the first-copy latency on the RTL and the final netlists (11, 11, 13 and 13 cycles on both). Its top pin file is byte for byte that of release 1.2, and each of the 881 pins of its LEF is written exactly as in release 1.2's LEF, the supply pins among them. Its manifest notes uncommitted changes, because ``make signoff`` had written both bus plans again.

CI
--

A rehearsal of ``.ci/run`` at commit e916895, in a fresh clone with an empty ``HOME`` and all eight runs started at once, passed in 1,738 s. It ran beside the last sign-off run and the own checks of the clean run, so an idle machine takes less. Most of the time goes to the four builds of the 1.1 testbench (about 20 minutes each under that load), and with the runs side by side the longest one sets the time.

Not checked
-----------

ASAP7 has no sign-off DRC deck, so the sign-off command ran the flow's deck on a sample of windows. LVS traced metal and vias only. Crosstalk was not analysed. Every figure through an SRAM rests on its typical view and is an estimate.
