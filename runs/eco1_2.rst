Release 1.1: clean sign-off and release
=======================================

``make signoff`` ran in a fresh clone of commit f1d3549 with an empty build folder, 4 synthesis and 8 layout threads. It built both levels of release 1.0 from the RTL, put the ECO of release 1.1 on them, ran the sign-off command on all four configurations, the own checks on release 1.1 and the bus plan, in 4,168 s. A CI rehearsal (``.ci/run`` in another fresh clone, with an empty HOME) ran beside it.

Layouts
-------

The layouts of release 1.0 came out byte for byte equal to those of the release 1.0 build (runs/clean_signoff_3.rst): the final DEF and GDS of both levels. The ECO layouts equal those of the first ECO runs (runs/eco1_1.rst). All layout steps took five minutes: 1.0's slice and top 3 min 10 s, and then the patched sources, their synthesis (3 s), the ECO stage (6 s), the slice's finishing and GDS (29 s), its views (20 s) and the top's timing session and GDS merge (68 s).

.. image:: eco1_2_slice.png
   :width: 160

The picture is the ECO slice, 77.9 by 131.5 um. It looks as the 1.0 slice does: the seven new cells lie in free sites near the path register, at x = 52 to 57 um and y = 46 to 53 um.

Sign-off
--------

::

    SIGNOFF PASS stu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fagaras_stu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS stu_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN fagaras_stu_eco1 (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults

Release 1.0 passed against its recorded figures, and both ECO configurations against theirs. The slice's frozen check counted 7 cells added, none removed, resized or moved, and 16 nets rerouted, within the ECO's targets. The top's ECO configuration is open on the two ``tool:`` rows of ``signoff/pending`` alone: its frozen check refuses a start equal to the final layout, and so its ECO targets have no figures (runs/eco1_1.rst). Its other 29 checks passed, among them levels on the ECO slice's passing run.

Own checks on release 1.1
-------------------------

::

    check-slvt           PASS  PASS slvt: 3 of 3 within 28%
    check-ir             PASS  PASS ir: 6 passed, 0 failed
    check-scan-slice     PASS  PASS scan stu_slice: 8 of 8 chains shift correctly
    check-scan-top       PASS  PASS scan fagaras_stu: 8 of 8 chains shift correctly
    check-clock-slew     PASS  PASS clock slew: 12 of 12 trees within their limit, worst 64.6 ps
    reset-check-bad      PASS  reset check failed on the patched copy, as it must
    reset-check          PASS  RESET CHECK PASS
    latency              PASS  PASS latency: every slice within 15 cycles, and the netlist equal to the RTL
    flat-timing          PASS  PASS flat budgets: 33008 arrivals and requirements within the slice's budgets
    check-floorplan      PASS  (7 of 7)
    check-floorplan-top  PASS  (8 of 8)
    check-top-unchanged  PASS  PASS unchanged: 4 of 4 equal

``doc/bus_plan.rst`` is the bus plan that this run wrote, for release 1.1.

.. list-table:: Release 1.0 and release 1.1 in the clean run
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - slice setup (SS) and hold (FF), sign-off
     - +34.6 and +9.7 ps
     - +34.8 and +9.8 ps
   * - top setup (SS) and hold (FF), sign-off
     - +130.6 and +13.6 ps
     - +130.6 and +13.6 ps
   * - least flat slice-pin margin
     - 2.6 ps hold at ``u_slice1/pass_data[66]``
     - 2.7 ps hold at ``u_slice1/pass_data[66]``
   * - IR drop, VDD and VSS sums (estimate)
     - 1.87% and 1.65%
     - 1.87% and 1.65%
   * - slice power on the workload (estimate)
     - 31.33 mW
     - 31.34 mW
   * - clock slew, worst
     - 64.6 ps
     - 64.6 ps
   * - first-copy latency
     - 11, 11, 13, 13
     - 11, 11, 13, 13

CI rehearsal
------------

``.ci/run`` passed in 1,522 s beside the clean run, which slowed it. It now also runs the bench, mutants and coverage of the slice's ECO configuration on the patched copy (about eight minutes of that time). Alone it took 635 s before this addition.

Release 1.1
-----------

Release 1.1 is commit f1d3549. In the build of the clean run, with nothing rebuilt, the sign-off command ran with ``--release`` on both ECO configurations, and ``make handoff check-handoff`` built the hand-off set of release 1.1 and read it back::

    SIGNOFF PASS stu_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL fagaras_stu_eco1 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS check-handoff: 75 checks of 2 levels

The slice's report carries ``"release": true`` and an empty list of checks not run. At a release, open rows count as failures, so the top fails on the same two items as in the clean run and on nothing else. Release 1.1 is therefore signed off at the slice, and at the top by every check but the frozen check and the ECO targets, for which ``make check-top-unchanged`` stands in.

The hand-off set in ``build/handoff-1.1`` holds the same 36 files as that of release 1.0 (338 MB), with a manifest that names commit f1d3549. The LEF and pin files of both levels and the top's netlist, SPEF and SDC equal release 1.0's byte for byte. The top's Liberty views differ by 2.9 um² of area and at most 0.15 ps in their arcs. ``make handoff RELEASE=1.0`` still builds release 1.0's set, which was read back with 75 checks passed. The two release runs took 1,044 s and 1,157 s.
