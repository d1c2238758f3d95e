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

Third attempt
-------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 28d9a09 with an empty build folder started at 03:10. It rebuilt every layout in about 12 minutes and then ran the sign-off command three configurations at a time. The session ended before the run did, so this record gives its state when it was last read (05:17, after 1 h 55 min of sign-off runs).

.. list-table:: Verdicts with the release bars in the third attempt
   :header-rows: 1

   * - Configuration
     - Release
     - Verdict
     - Setup at SS
     - Hold at FF
   * - ``stu_slice``
     - 1.0
     - SIGNOFF PASS, 28 passed
     - as recorded
     - as recorded
   * - ``fagaras_stu``
     - 1.0
     - SIGNOFF PASS, 29 passed
     - as recorded
     - as recorded
   * - ``stu_slice_eco1``
     - 1.1
     - SIGNOFF PASS, 29 passed
     - as recorded
     - as recorded
   * - ``stu_slice_1250``
     - 2.0
     - SIGNOFF PASS, 28 passed
     - as recorded
     - as recorded
   * - ``stu_slice_1250_spares``
     - 2.1
     - SIGNOFF PASS, 29 passed
     - +43.2 ps
     - +8.8 ps
   * - ``fagaras_stu_1250_spares``
     - 2.1
     - SIGNOFF PASS, 30 passed
     - +29.4 ps
     - +10.8 ps
   * - ``fagaras_stu_eco1``, ``fagaras_stu_1250``
     - 1.1, 2.0
     - running
     -
     -
   * - ``fagaras_stu_eco2``
     - 1.2
     - not started (it follows ``fagaras_stu_eco1``)
     -
     -

Every finished run passed, each with its record check within 2% of runs/signoff.csv, so the figures of the 1.x and 2.0 runs are those already recorded. The top of 2.1 passed its frozen check against the final top of 2.0 (no change in ports, pins, pin order or outline), its levels check against the slice's passing run, IR fed at the 81 bumps, and DRC on the sampled windows::

    PASS  frozen       4 of 4 items passed, 223 s
    PASS  slack        42 of 42 items passed, 225 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS fagaras_stu_1250_spares: 30 passed; not applicable: lock, antenna, rebuilt, faults

Not run in this attempt when it was last read: the runs of ``fagaras_stu_eco1``, ``fagaras_stu_1250`` and ``fagaras_stu_eco2``, the own checks of releases 1.2, 2.0 and 2.1 and their bus plans. The own checks of 2.1 passed in the working build on the same layouts (runs/spares_1.rst). Release 2.1 is therefore not yet signed off by the clean run that the release needs. A clean run of this design takes about three hours of the machine with nothing else on it; it must not share the machine with CI, and each sign-off run needs the command's own core count.
