Release 2.2: sign-off, own checks, hand-off and CI in the working build
=======================================================================

Release 2.2 was judged in the working build only. The clean ``make signoff`` of all eleven configurations from a fresh clone, which signs a release off, was not run, since one takes about three and a half hours on this machine alone and could not end within the time that was left.

Sign-off
--------

The first run of ``stu_slice_1250_eco3`` started before the bench patch existed, so its bench, coverage and gate-level runs took the 2.1 bench on the 2.2 RTL and failed as they must (``no test named untagged_merge``, and merge copies of headers without an R-TAG taken as wrong). It was stopped. Its layout checks passed: frozen (7 of 7, with ``base_layers``, ``placement`` and ``clock_tree`` kept), equiv (6 of 6, no open point), rtl (6 of 6), lvs, routing, grid, placement, slack (36 of 36), clocks and the electrical checks. The slice's setup at SS is +42.9 ps and its hold at FF +8.8 ps in both modes, against +43.2 and +8.8 ps in 2.1.

.. list-table:: Checks of the first slice run
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS
     - lock, size, grid, structure, placement, frozen, design, crossings, equiv, lvs, routing, rtl, parasitics, electrical, slack, corners, exceptions, clocks, constrained, sdc, power, macros, ir, drc
   * - FAIL, on the 2.1 bench
     - bench (5 of 14), coverage (an error: the slice-alone bench's seed 1 fails), gatesim (4 of 22)
   * - not reached
     - mutants, goals, levels, faults, record
   * - not applicable
     - rebuilt, antenna

Both configurations then ran again with ``--record``, the top with every group but ``levels``, since the slice's run had no report yet. They ran beside the CI rehearsal and the bench helpers' builds, and were stopped after two hours, before their simulation checks ended, so that this work could land. They had passed:

::

    stu_slice_1250_eco3:   PASS lock size structure frozen design grid lvs placement crossings parasitics
                           electrical slack (36 of 36) corners routing (6 of 6)
    fagaras_stu_1250_eco3: PASS lock size structure design equiv placement grid crossings (6 of 6) lvs (7 of 7)
                           rtl (6 of 6); N/A frozen (nothing frozen), rebuilt, antenna

After they were stopped, the top's timing checks ran alone (``--only parasitics,slack,corners,electrical,clocks,sdc,constrained,exceptions,macros``) and passed, slack 42 of 42, with the 2.2 slice's views: setup +29.4 ps at SS and hold +10.8 ps at FF in the functional mode, and +667.5 and +10.8 ps in shift, each equal to 2.1's to the picosecond, since the slice's abstract and timing at its pins did not change.

The slice's power and IR checks ran again alone on the final bench (``--only power,ir``) and passed: 34.84 mW on the workload, as in 2.1, and a drop of 0.849% on the worse rail (2.1: 0.85%), estimates since the SRAMs' power is the specification's figure.

The top's power and IR checks then ran alone as well and passed, but with 18.99 mW and drops of 1.340% and 0.992%, against 158.3 mW and 1.67% and 1.53% in 2.1 on the same top DEF. The slices' power is taken from the slice's sign-off report, which was the partial one of the run above, so the slices' current is most likely missing from that run; its figures are not taken as results, and ``check-ir`` on them (2.189% and 1.578% summed, PASS) is not counted either.

Nothing was recorded: runs/signoff.csv has no rows of the two 2.2 configurations yet, and the ``record`` check of a ``--release`` run needs them. The bench of both configurations passed on the final bench patch in runs of their own (``--only bench``: 16 of 16 at the top, 14 of 14 at the slice), and coverage and mutants in the CI rehearsal below. The top's DRC and gate-level runs on the 2.2 GDS, the slice's gate-level runs on the 2.2 bench, and ``levels`` were not judged.

Own checks
----------

``make own-checks RELEASE=2.2``, 6 min 28 s, before the slice's second sign-off run:

::

    check-slvt           PASS slvt: 3 of 3 within 28%
    check-scan-slice     PASS scan stu_slice: 8 of 8 chains shift correctly
    check-scan-top       PASS scan fagaras_stu: 8 of 8 chains shift correctly
    check-clock-slew     PASS clock slew: 12 of 12 trees within their limit, worst 62.8 ps
    reset-check-bad      reset check failed on the patched copy, as it must
    reset-check          RESET CHECK PASS
    latency              PASS latency: every slice within 15 cycles, and the netlist equal to the RTL
    flat-timing          PASS flat budgets: 33008 arrivals and requirements within the slice's budgets
    check-floorplan      PASS (7 of 7 on the 2.1 placement)
    check-floorplan-top  PASS (8 of 8)
    check-bump-map       PASS check-bump-map: 36 VDD, 45 VSS bumps, each on an M9 strap of its own net
    grade-reset-bad      54 of 54 runs fail on the six bad copies
    grade-reset          9 of 9 runs pass on the 2.2 RTL
    grade-reset-netlist  3 of 3 runs pass on the 2.2 netlists
    check-spares         PASS spares stu_slice: 10 of 10 rules; fagaras_stu: 9 of 9
    check-top-unchanged  PASS unchanged: 4 of 4 equal
    check-eco-wires      PASS eco wires: 33 nets rerouted, 16185 held
    compare-masks        PASS masks: 19 of 19 base layers equal, 10 of 17 routed layers changed
    check-ir             FAIL ir: 2 passed, 1 failed

``check-ir`` failed because no sign-off report of the 2.2 slice's DEF existed yet; it reads the drop of each level from the sign-off run on its current final DEF. The top's report matched, since the 2.2 top's DEF is 2.1's: 1.671% on VDD and 1.528% on VSS.

``check-spares`` checks the 17 used spares against the ECO's record (60 pins) and the 307 free ones as in 2.1. Measured to free spares alone, the largest distance from a cell is 29.13 um, for NAND2 and NOR2, whose spares in the clusters beside the translate stage and the register target are all taken; the check reports it and does not fail on it.

The layer comparison of the 2.1 and 2.2 slice GDS:

::

    equal     18/0   V0 drawing         base   864998 and 864998 shapes, the same geometry
    equal     19/0   M1 drawing         base   490086 and 490102 shapes, the same geometry
    changed   20/0   M2 drawing         routed 208416 and 208561 shapes, 127 pieces differ, 0.9158 um2
    changed   21/0   V1 drawing         routed 771781 and 771797 shapes, 128 pieces differ, 0.0415 um2
    changed   30/0   M3 drawing         routed 170453 and 170699 shapes, 144 pieces differ, 2.1422 um2
    changed   40/0   M4 drawing         routed 91673 and 91874 shapes, 108 pieces differ, 4.0478 um2
    changed   50/0   M5 drawing         routed 55673 and 55791 shapes, 59 pieces differ, 3.9455 um2
    changed   60/0   M6 drawing         routed 14497 and 14517 shapes, 14 pieces differ, 1.9176 um2
    PASS masks: 19 of 19 base layers equal, 10 of 17 routed layers changed

M1 holds 16 more shapes with the same geometry: the new V1 landings split existing M1 shapes.

Hand-off
--------

``make handoff RELEASE=2.2`` and ``make check-handoff RELEASE=2.2``: 85 checks of 2 levels passed. The pin files and the LEF pins of both levels equal 2.1's. Each level's spare list marks every spare free or used, with the new nets of each used one, and ``stu_slice_dont_touch.tcl`` and ``fagaras_stu_dont_touch.tcl``, generated from the final databases, set dont_touch on the 272 free spare gates and ties of the slice and the 672 of the top. Four bad cases failed first.

CI
--

The first rehearsal of ``.ci/run`` on 2.2, in a fresh clone with an empty HOME, passed but took 2,917 s. The bench's main ``initial`` block, with every task inlined at each call, is one function of the simulator's output, and the 2.2 run inlined there grew it from 286,869 to 338,197 lines. Its build took 1,985 s and 2,853 s with coverage, against about 1,157 s and 1,560 s for the 2.1 bench, and CI builds it four times side by side. The bench patch now runs ``untagged_merge`` in an ``initial`` block of its own and its flag check in a process of its own. The main function is then 287,045 lines, and the build takes 1,002 s and 1,440 s with coverage. The runs' output is the same as before, line for line.

The second rehearsal, at f6d3adc, passed in 1,420 s, with two sign-off runs on the machine beside it:

::

    early-top:          124 s
    layout:             129 s (7 passed, 0 failed)
    bench-1.0:          191 s
    bench-1.1:         1184 s
    mutants-top:       1347 s
    bench-coverage-top:1377 s
    mutants-slice:     1377 s
    coverage-slice:    1391 s
    exit 0 seconds 1420

Coverage of the 2.2 RTL is 100% of lines and branches at both levels. The top's mutants: 29 of 30 (mutant 4, ``accept`` stuck at 1 in ``stu_config_master``, survives as in 2.1) and 20 of 20 in control logic. The slice's: 30 of 30, and 19 of 20 in control logic by the design's own bench; mutant 106 (``performed`` stuck at 0) is caught only by the slice-alone bench, as in 2.1.

Not run
-------

* The clean ``make signoff`` of 1.0 to 2.2 from a fresh clone, and so the byte-for-byte rebuild of 1.0 to 2.1 beside 2.2 and the ``--release`` runs of the two 2.2 configurations.
* A complete sign-off run of either 2.2 configuration, with or without ``--release``, and the ``--record`` of their figures.
* ``check-ir`` on 2.2, which needs the slice's sign-off report on the 2.2 DEF.
