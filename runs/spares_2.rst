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
