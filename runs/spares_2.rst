Release 2.1: the clean run
==========================

Release 2.1 is judged by one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder, which rebuilds releases 1.0 to 2.1 and runs the sign-off command on all nine configurations, then the own checks and bus plans of releases 1.2, 2.0 and 2.1.

Attempts that were stopped
--------------------------

The first attempt, at commit 4e81574, ran beside the last rehearsals of CI. Three sign-off runs and CI's four runs together used up the machine's 47 GB, and the kernel stopped the run of ``stu_slice_eco1``::

    /bin/bash: line 3: 20753 Killed                  signoff run signoff/stu_slice_eco1.toml --release > build/signoff-verdicts/stu_slice_eco1.log 2>&1
    Out of memory: Killed process 20753 (python3) total-vm:7870940kB, anon-rss:3951308kB

The tops of releases 1.1 and 1.2 read that run's report, so the attempt was stopped. Its layouts had been rebuilt: the final DEF, GDS, SPEF and netlist of every level of releases 1.0 to 2.0 were byte for byte equal to those of the clean run of edfed33 (runs/g1250_2.rst), and both levels of 2.1 to the working build, 36 files in all.

The second attempt, again at commit 4e81574, gave each sign-off run four cores (``SIGNOFF_FLAGS="--release -j 4"``) to hold the memory down. Each check that simulates builds its own copy of the testbench of releases 1.1 to 2.1, which takes about 20 minutes and four cores of the pool, so with four cores a run builds them one after another. After 97 minutes only ``stu_slice`` had finished (SIGNOFF PASS, 28 passed), and ``stu_slice_eco1``, which the tops of 1.1 and 1.2 wait for, was still building. The attempt was stopped, and the third was started at commit 28d9a09, which changes no input of a layout or a sign-off run, with the command's own core count and three runs side by side, with nothing else on the machine.

The third attempt, at commit 28d9a09, ran alone on the machine with the command's own core count and three runs side by side. It rebuilt every layout in about 12 minutes, again equal to the earlier builds in all 36 files, and had passed six of the nine configurations with the release bars (``stu_slice``, ``fagaras_stu``, ``stu_slice_eco1``, ``stu_slice_1250``, ``stu_slice_1250_spares`` and ``fagaras_stu_1250_spares``) when the session ended and stopped it, with three tops, the own checks and the bus plans still to run.

The clean run
-------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 5b48a0f with an empty build folder, alone on the machine, from 05:48 to 08:56. Commit 5b48a0f changes no input of a layout or a sign-off run against 28d9a09 (only records and documents). The run took 11,240 s: 12 minutes for the layouts of all levels, 2 h 44 min for the nine sign-off runs, three at a time, and 12 minutes for the own checks and bus plans of releases 1.2, 2.0 and 2.1. It exited with status 0.

The final DEF, GDS, SPEF and netlist of every level of releases 1.0 to 2.0 are byte for byte equal to those of the clean run of edfed33 (runs/g1250_2.rst), and those of both levels of 2.1 to the working build of runs/spares_1.rst, 36 files in all. ``signoff/pending`` is empty.

.. list-table:: Verdicts with the release bars, clean run of 5b48a0f
   :header-rows: 1

   * - Configuration
     - Release
     - Verdict
     - Setup at SS
     - Hold at FF
     - Port skew
   * - ``stu_slice``
     - 1.0
     - SIGNOFF PASS, 28 passed
     - +34.6 ps
     - +9.7 ps
     - 15.8 ps
   * - ``fagaras_stu``
     - 1.0
     - SIGNOFF PASS, 29 passed
     - +130.6 ps
     - +13.6 ps
     - 6.1 ps
   * - ``stu_slice_eco1``
     - 1.1
     - SIGNOFF PASS, 29 passed
     - +34.8 ps
     - +9.8 ps
     - 15.8 ps
   * - ``fagaras_stu_eco1``
     - 1.1
     - SIGNOFF PASS, 29 passed
     - +130.6 ps
     - +13.6 ps
     - 6.1 ps
   * - ``fagaras_stu_eco2``
     - 1.2
     - SIGNOFF PASS, 30 passed
     - +130.0 ps
     - +13.6 ps
     - 5.3 ps
   * - ``stu_slice_1250``
     - 2.0
     - SIGNOFF PASS, 28 passed
     - +30.1 ps
     - +6.4 ps
     - 6.7 ps
   * - ``fagaras_stu_1250``
     - 2.0
     - SIGNOFF PASS, 30 passed
     - +55.5 ps
     - +10.0 ps
     - 5.6 ps
   * - ``stu_slice_1250_spares``
     - 2.1
     - SIGNOFF PASS, 29 passed
     - +43.2 ps
     - +8.8 ps
     - 11.9 ps
   * - ``fagaras_stu_1250_spares``
     - 2.1
     - SIGNOFF PASS, 30 passed
     - +29.4 ps
     - +10.8 ps
     - 6.5 ps

Every run passed its record check against runs/signoff.csv. With the release bars, the slices' mutants were caught 30 of 30 and 19 of 20 in control logic, and the tops' 29 of 30 and 20 of 20. The survivors are the slice's mutant 106, which only the slice-alone bench catches and which does not count at a release, and the top's mutant 4, which is equivalent at every port. Both are listed in the README. Coverage was 100% of lines and branches at both levels of 2.1. The last lines of the two runs of 2.1::

    PASS  frozen       4 of 4 items passed, 150 s
    PASS  ir           2 of 2 items passed, 3367 s
    SIGNOFF PASS stu_slice_1250_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 259 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS fagaras_stu_1250_spares: 30 passed; not applicable: lock, antenna, rebuilt, faults

Own checks
----------

Every own check passed on each release, each after its bad cases had failed as they must: 13 of 13 on release 1.2, 15 of 15 on 2.0 and 16 of 16 on 2.1. The lines of 2.1::

    check-ir             PASS  PASS ir: 6 passed, 0 failed
    check-clock-slew     PASS  PASS clock slew: 12 of 12 trees within their limit, worst 62.8 ps at stu_slice func slow clkbuf_0_clk/A
    latency              PASS  PASS latency: every slice within 15 cycles, and the netlist equal to the RTL
    flat-timing          PASS  PASS flat budgets: 33008 arrivals and requirements within the slice's budgets, 7096 untimed pins (tied, open or held)
    grade-reset-netlist  PASS  start 2         27196 ms  BENCH PASS
    check-spares         PASS  PASS fagaras_stu dont_touch: 672 spare gates and ties dont_touch, 84 spare flops free

The flat run gives the figures of the working build: least margins 41.5 ps for setup at ``u_slice1/hdr_data[247]`` and 0.0 ps for hold at SS, 2.5 ps at FF, at ``u_slice1/pass_da_index[5]``. The IR sums are 2.520% on VDD and 2.114% on VSS. The bus plans of the three releases were written again from this run, and differ from the committed ones only in the commit that they name. ``make handoff RELEASE=2.1`` and ``make check-handoff RELEASE=2.1``, run in the same clone after the sign-off, built the hand-off set of 2.1 and passed its 77 checks, with the pin files and all LEF pins equal to release 2.0's.

.. list-table:: Release 2.1 against release 2.0, sign-off of each level and flat timing
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - slice setup at SS, hold at FF
     - +30.1 ps, +6.4 ps
     - +43.2 ps, +8.8 ps
   * - top setup at SS, hold at FF
     - +55.5 ps, +10.0 ps
     - +29.4 ps, +10.8 ps
   * - least flat margin at a slice pin, setup at SS
     - 30.8 ps (``u_slice0/cfg_wdata[12]``)
     - 41.5 ps (``u_slice1/hdr_data[247]``)
   * - least flat margin at a slice pin, hold at SS and FF
     - 8.2 ps and 4.6 ps (``u_slice1/pass_data[167]``)
     - 0.0 ps and 2.5 ps (``u_slice1/pass_da_index[5]``)

Two figures lost more than 5 ps against 2.0, and runs/spares_1.rst gives the cause of each. The top's setup fell by 26.1 ps, on the paths from the egress readies to the enables of the links' skid clock gates, whose margin follows the tree's branches to those gates, which move with every placement. The least flat hold margin at SS fell by 8.2 ps, at a slice output whose hold budget is 0 ps and which flat timing reads from the latest register clock of the slice. Both are met, and both stay listed as open items.

Not run here: CI, which ran on the landing of 5b48a0f (1,690 s). No metal-only ECO has been made on release 2.1.
