Release 1.2: clean sign-off and release
=======================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 54cf490 with an empty build folder, 4 synthesis and 8 layout threads. It built both levels of release 1.0 from the RTL, put the ECO of release 1.1 on them and the grid ECO of release 1.2 on the 1.1 top, and ran the sign-off command with the release bars on all five configurations, then the own checks on release 1.2 and the bus plan.

Layouts
-------

The final DEF and GDS of both levels of release 1.0 and of the ECO slice and top of release 1.1 are byte for byte equal to those of the clean run of f1d3549 (runs/eco1_2.rst). The 1.2 top's DEF, GDS, netlist and SPEF equal those of the working build after the pin correction (runs/eco2_1.rst). The grid ECO stage took 53 s with its GDS merge. The whole run took 8,313 s; it shared the machine with the release runs of release 1.1 in another build and a CI rehearsal, which slowed its sign-off runs.

Sign-off
--------

::

    SIGNOFF PASS stu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fagaras_stu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS stu_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fagaras_stu_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fagaras_stu_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Every configuration passed against its recorded figures in ``runs/signoff.csv`` and with the release bars: each report carries ``"release": true`` and an empty list of checks not run.

The top of release 1.2, from its report::

    PASS  frozen       20 of 20 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.7727 % (at most 2), 12.4 mV at u_slice0 (38.934, 124.335)
            drop/VSS: 1.6553 % (at most 2), 11.6 mV at u_slice0 (38.934, 123.951)
            note: static, with ideal supplies: VDD at the 36 points of power.sources; VSS at the 45 points of power.sources
    PASS  drc          3 of 3 items passed
            note: the deck ran on 116 of the die's 578 windows; --seed draws others
            note: 101149 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  goals        12 of 12 items passed

The frozen check found no change in ports, netlist, placement, clock tree, pins, pin order or outline, and none on M1 to M7 and V1 to V6. It counted no cell added, removed, resized or moved, and 2 nets rerouted, which are VDD and VSS (runs/eco2_1.rst). The stock markers are those of release 1.1, rule by rule, and none lies on M8, V8 or M9.

.. image:: eco2_2_drop.png
   :width: 360

The picture is ``make ir-pictures`` after ``make ir-bumps-1.1`` in this build: from left to right the VDD drop of the 1.1 top and of the 1.2 top, then the VSS drop of each, all fed at the bump map, on one scale from blue (no drop) to red (16 mV). White squares are the bumps of the net shown, and the slices are black, with their supply pins as the small squares where the sign-off command feeds their current. In 1.1 the slice pins (orange and red) and the channels between the slices drop most. In 1.2 the slice pins are yellow and the rest of the top is blue and green, and the worst points are the slice pins of ``u_slice0``. The black square at the west end of the band is the link A template table, whose pins the picture does not mark.

Own checks on release 1.2
-------------------------

::

    check-slvt           PASS  PASS slvt: 3 of 3 within 28%
    check-ir             PASS  PASS ir: 6 passed, 0 failed
    check-scan-slice     PASS  PASS scan stu_slice: 8 of 8 chains shift correctly
    check-scan-top       PASS  PASS scan fagaras_stu: 8 of 8 chains shift correctly
    check-clock-slew     PASS  PASS clock slew: 12 of 12 trees within their limit, worst 64.9 ps
    reset-check-bad      PASS  reset check failed on the patched copy, as it must
    reset-check          PASS  RESET CHECK PASS
    latency              PASS  PASS latency: every slice within 15 cycles, and the netlist equal to the RTL
    flat-timing          PASS  PASS flat budgets: 33008 arrivals and requirements within the slice's budgets
    check-floorplan      PASS  (7 of 7)
    check-floorplan-top  PASS  (8 of 8)
    check-top-unchanged  PASS  PASS unchanged: 4 of 4 equal
    check-bump-map       PASS  PASS check-bump-map: 36 VDD, 45 VSS bumps, each on an M9 strap of its own net

``check-ir`` added the slice's 0.764% and 0.528% to the top's 1.773% and 1.655%: 2.537% on VDD and 2.184% on VSS, within 3%. ``check-bump-map`` failed as it must on the final DEF with the two supply nets' names swapped, and every other check on its bad cases as before. ``doc/bus_plan.rst`` is the bus plan that this run wrote for release 1.2; its wires are those of release 1.1, and its slacks and margins moved by at most 2 ps.

.. list-table:: Release 1.1 and release 1.2 in the clean runs
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs/eco1_3.rst)
     - Release 1.2
   * - top IR drop, VDD and VSS, fed at its straps
     - 1.11% and 1.12%
     - not measured
   * - top IR drop, VDD and VSS, fed at the bump map
     - 2.33% and 2.16% (``make ir-bumps-1.1``, bumps moved onto the 1.1 straps by at most 4.9 um)
     - 1.77% and 1.66%
   * - IR sums with the slice, VDD and VSS (estimates)
     - 1.87% and 1.65% (fed at the straps)
     - 2.54% and 2.18% (fed at the bumps)
   * - worst VDD drop in the router's analysis, as drawn and with M8 and M9 ideal
     - 1.20% and 0.54%
     - 0.86% and 0.54%
   * - top setup (SS) and hold (FF), sign-off
     - +130.6 and +13.6 ps
     - +130.0 and +13.6 ps
   * - least flat slice-pin margin
     - 2.7 ps hold at ``u_slice1/pass_data[66]``
     - 2.1 ps hold at ``u_slice1/pass_data[66]``
   * - clock slew, worst
     - 64.6 ps
     - 64.9 ps
   * - top power on the workload (estimate)
     - 142.42 mW
     - 142.43 mW

The least flat margin fell by 0.6 ps because the top's clock nets gained capacitance under the wider M8 metal (the clock net ``clknet_1_0_0_clk`` 2.5 fF), which moves the top's clock arrivals against the slices' own.

Release 1.2
-----------

Release 1.2 is commit 54cf490. The clean run gave its top SIGNOFF PASS with the release bars, as above. In the same build ``make handoff check-handoff`` built the hand-off set of release 1.2 and read it back::

    PASS check-handoff: 75 checks of 2 levels

The set in ``build/handoff-1.2`` holds the same 36 files as that of release 1.1. Against release 1.1's set (runs/eco1_3.rst), the slice's files, the top's netlist, pin file and scan chain report are equal byte for byte. The top's LEF differs only inside its VDD and VSS pins. Its GDS, SPEF and Liberty views are new, and its SDC names another register as the reference of the port budgets, since the clock arrivals moved with the new parasitics. The manifest names commit 54cf490 and notes uncommitted changes, because ``make signoff`` had written ``doc/bus_plan.rst`` again. In the same build ``make handoff check-handoff`` with ``RELEASE=1.1`` and with ``RELEASE=1.0`` built and read back the earlier sets, with 75 checks passed for each.

The CI rehearsal (``.ci/run`` in a fresh clone of 54cf490 with an empty HOME) passed in 1,967 s beside these runs. It now also checks the committed bump list against the bump map.
