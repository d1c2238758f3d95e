Clean make signoff after the flow's clean-up and the counters run
=================================================================

``make signoff`` ran in a fresh clone of commit c9dde64 with an empty build folder, synthesis at 4 threads and layout at 8, this time without ``--record``, so that the sign-off command compared its figures with those recorded from the run of 1b88fda (runs/clean_signoff_2.rst). Since that run, the route, finishing and clock scripts of the two levels were merged into shared ones, the slice took the router's own steps from the hooks in ``tools/``, and the bench's counters run was extended. The run rebuilt all 15 stages and ended with exit 0 after 1,581 s.

::

    SIGNOFF PASS stu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fagaras_stu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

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

The record check passed at both levels, and the final DEF of each level and the top's GDS are byte for byte those of the run of 1b88fda, so the shared scripts changed no layout. Every figure of the sign-off and of the own checks is therefore the one given in runs/clean_signoff_2.rst, except the mutants.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - Run of 1b88fda
     - This run
   * - ``stu_slice``
     - 30 of 30, 20 of 20 in control logic
     - 30 of 30, 20 of 20 in control logic
   * - ``fagaras_stu``
     - 28 of 30, survivors 4 and 29
     - 29 of 30, survivor 4, which is equivalent at every port (Plan, section Verification)

The slice's mutant 106 is caught by the slice-alone bench, which runs as an extra bench and does not count at a release. By the top-level bench alone the slice catches 100% of all mutants and 95% in control logic.
