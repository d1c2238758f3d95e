Release 1.0
===========

Release 1.0 is commit c109d05. ``make signoff SIGNOFF_FLAGS=--release`` ran in the build of the clean run of c9dde64 (runs/clean_signoff_3.rst), after that build's checkout had moved to c109d05, whose changes since c9dde64 are run records and documents only. Every stage of both levels reported its inputs unchanged, so the release judged the layouts that the clean run had built, and a second ``make signoff`` right after a clean one reran no stage::

    build/synth/stu_slice: inputs unchanged
    build/stu_slice/1_floorplan: inputs unchanged
    ...
    build/stu_slice/abstract: inputs unchanged
    build/synth/fagaras_stu: inputs unchanged
    ...
    build/fagaras_stu/final: inputs unchanged

The sign-off command then ran with ``--release`` on both levels, followed by the own checks and the bus plan, in 1,400 s, and ``make handoff check-handoff`` built the hand-off set and read it back.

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

    PASS check-handoff: 75 checks of 2 levels

Both reports carry ``"release": true`` and an empty list of checks not run, and ``signoff/pending`` is empty. The record check compared every figure with ``runs/signoff.csv`` and found each within its bound. At a release only the design's own bench counts for coverage and mutants, and the slice reached 100% of lines and branches, 100% of all mutants and 95% of those in control logic by the top-level bench alone.

The hand-off set in ``build/handoff`` holds 36 files (338 MB) with a manifest that names commit c109d05. Its manifest notes that the work tree had a changed tracked file when it was written, which is ``doc/bus_plan.rst``, rewritten by the run itself; the committed file is that output. The layout picture of the release is ``clean_signoff_2.png``, since the layouts are byte for byte those of the run of 1b88fda.

.. list-table:: Targets against results at the release
   :header-rows: 1

   * - Target
     - Specification
     - Result
   * - throughput
     - 1,000 headers and 1,500 copies per 1,000 cycles
     - 1,000 and 1,500
   * - first-copy latency, slices 0 to 3
     - at most 15 cycles
     - 11, 11, 13, 13, RTL and final netlists
   * - setup at SS, 5% OCV
     - met at 1.125 GHz
     - +34.6 ps slice, +130.6 ps top, flat met
   * - hold at FF
     - met
     - +9.7 ps slice, +13.6 ps top, flat met
   * - slice port budgets, four placements
     - one set holds
     - least margin 2.6 ps
   * - utilization at floorplan
     - 53% slice, 48% top
     - 53.0% and 48.0%
   * - channels
     - at most 12 um
     - 11.97 and 10.06 um
   * - SLVT share
     - at most 28%
     - 0.57% slice, 0.18% top, 0.44% flat
   * - static IR drop per rail (estimate)
     - at most 3%, 1.0% slice and 2.0% top
     - 0.76% + 1.12%, 1.87% on VDD
   * - clock slew
     - at most 80 ps
     - 64.6 ps

Not checked by the command, and noted by it: ASAP7 has no sign-off DRC deck, so the flow's deck ran on a sample of windows; LVS traced metal and vias with no devices extracted; every figure that involves the SRAMs rests on their typical-only views and is an estimate.
