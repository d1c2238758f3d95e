Release 2.1: spare clusters in the layouts of the 1.25 GHz grade
================================================================

These runs were made in the working build, from commit 272ee58 onwards, to insert the spare clusters of release 2.1 at both levels, to read the paths near them at placement, and to take both levels through the flow once before their sign-off runs. The cluster mix, count and rules are derived in the plan (section Spare cells (release 2.1)).

.. image:: spares_1.png
   :width: 200

.. image:: spares_1_slice.png
   :width: 200

The pictures are drawn by ``make picture-spares RELEASE=2.1`` from the final DEFs: the top (left) and the slice (right), with macros and slices in green, standard cells in grey, spare cells in red (SLVT gates) or yellow (LVT gates) and each cluster framed.

Insertion
---------

The first insertion put clusters on a diamond lattice of 20 um and filled what it left. In the top it stopped at once::

    Error: place.tcl, 20 spares: no free rows for a cluster near 79.92 76.005

The top's channels and north strip are soft placement blockages, which the insertion took as occupied. In the top, soft blockages are now open to clusters, and in the slice they stay closed, since there they keep the SRAM pin faces free (Design review, finding H5). The lattice then gave 49 clusters in the top, with pairs of clusters a few microns apart along the centre channel, where a lattice point every 40 um left gaps that the fill closed with a second cluster. A greedy cover that takes, at each uncovered sample, the place that leaves the fewest uncovered samples just above it, and then drops clusters that others make redundant, gives 18 clusters in the slice and 40 in the top. A lattice ahead of that greedy cover gave 40 to 45 in the top for no gain, and was left out.

Placement
---------

With the 40 clusters, the top's placement read the select paths of the ingress link's west bytes to the dispatch registers 150 ps worse than in release 2.0::

    2.0   path  63.7 u_ingress.read_pointer$_DFF_P_/QN -> u_dispatch.east_data[251]$_DFF_P_/D
    2.1   path -87.8 u_ingress.read_pointer$_DFF_P_/QN -> u_dispatch.east_data[239]$_DFF_P_/D
          path -81.7 u_ingress.read_pointer$_DFF_P_/QN -> u_dispatch.east_data[245]$_DFF_P_/D
          path -71.4 u_ingress.read_pointer$_DFF_P_/QN -> u_dispatch.west_data[239]$_DFF_P_/D

The select gate of bit 239 (``OAI22xp33`` at 11.1, 2.4 um) stands in the strip of eight rows under the template tables, which holds about 700 cells of the ingress skid and select logic, and drove a 46 um wire to a buffer above the tables (207 ps in that gate alone). Cluster ``spare_c00`` stood in the same strip at x = 16.4 um, taking three of its eight rows, and ``spare_c19`` in the rows above the tables. Placed again with no cluster in the strip under the tables, the top's worst register path at placement was +43.8 ps, and with none above them +42.7 ps, against +40.4 ps in release 2.0. The placement of that strip answers to any obstacle in it, so the cluster's site was moved, not the pitch: a cluster may stand in the strip only at its two ends, where the rows leave the die's west edge and where they pass east of the tables. The top then has 42 clusters, and its worst register path at placement is +7.8 ps (``u_ingress.write_pointer`` to a credit counter of ``u_dispatch``), with the select paths at +20.3 ps. In the slice the worst paths at placement were the same as release 2.0's (+4.6 ps at SS, against -44.1 ps for 2.0 before repair), and no cluster stood on them.

.. list-table:: Worst register path of the top at placement, SS (the flow's estimate)
   :header-rows: 1

   * - Layout
     - Worst register path
     - Ingress select to dispatch
   * - release 2.0
     - +40.4 ps
     - +63.7 ps
   * - 2.1, cluster in the middle of the strip under the tables
     - -87.8 ps
     - -87.8 ps
   * - 2.1, no cluster in that strip (coverage not met)
     - +43.8 ps
     - over +43.8 ps
   * - 2.1, no cluster in the rows above the tables (coverage not met)
     - +42.7 ps
     - over +42.7 ps
   * - 2.1, clusters at the strip's ends only (kept)
     - +7.8 ps
     - +20.3 ps

Finished layouts
----------------

Both levels went through the tree, routing and the finishing stage with release 2.0's settings. Routing ended with no router violation and no antenna violation at either level.

.. list-table:: The flow's final reports, release 2.0 against 2.1
   :header-rows: 1

   * - Figure
     - Slice 2.0
     - Slice 2.1
     - Top 2.0
     - Top 2.1
   * - setup, SS
     - +26.1 ps
     - +43.6 ps
     - +53.9 ps
     - +29.1 ps
   * - hold, FF
     - +6.5 ps
     - +9.9 ps
     - +10.1 ps
     - +11.7 ps
   * - cell area
     - 2,641.5 um²
     - 2,745.2 um²
     - 4,714.2 um²
     - 4,727.4 um²
   * - register skew, SS
     -
     -
     - 12.4 ps
     - 23.9 ps

The slice gained setup. The top lost 24.8 ps, all of it on the paths from ``egress_a_ready`` and ``egress_b_ready`` to the enables of the link's skid clock gates, which were already the top's closest paths at the tree in release 2.0 (+42.9 ps there). Such a gate is clocked one gated branch ahead of the registers' mean arrival, from which the port budgets count, so these paths keep only what that branch leaves of the 375 ps inside. Across the layouts made here the gate on ``u_link_b.u_skid1_gate`` read +66.4 ps (2.0), +37.5 ps (40 clusters) and +47.4 ps (42 clusters) after routing, and the worst of the four gates +29.1 ps. The spare flip-flops are not the cause: with their clock pins taken off the net before the tree, the same placement gave -1.9 ps on that gate at the tree, against +24.1 ps with them. The spread follows the tree's branches to the gates, which move with every placement. It is listed as an open item.

Checks
------

``make check-spares RELEASE=2.1`` on the final layouts, after its seven bad copies failed::

    PASS stu_slice distance: 15214 functional cells, each within 21.44 um of a spare of every kind
    PASS spares stu_slice: 9 of 9 rules, 18 clusters, 324 cells, 42.5 um2
    PASS fagaras_stu distance: 28513 functional cells, each within 22.03 um of a spare of every kind
    PASS spares fagaras_stu: 9 of 9 rules, 42 clusters, 756 cells, 99.2 um2
    PASS stu_slice dont_touch: 288 spare gates and ties dont_touch, 36 spare flops free
    PASS fagaras_stu dont_touch: 672 spare gates and ties dont_touch, 84 spare flops free

The spares are 1.6% of the slice's standard-cell area and 2.1% of the top's. The nearest SLVT cluster to its 12 um bound is ``spare_c11`` of the slice, at 12.04 um (LVT).

``make flat-timing RELEASE=2.1``: setup and hold met in all four runs, and every slice pin within its budget. The least margins are 41.5 ps for setup (``u_slice1/hdr_data[247]``, 30.8 ps in 2.0) and 0.0 ps for hold at SS (``u_slice1/pass_da_index[5]``, 2.5 ps at FF), against 8.2 ps and 4.6 ps in 2.0. The hold margin at that pin is the slice's output hold budget of 0 ps read from the latest register clock of the slice in flat timing, and it is listed as an open item.

Sign-off
--------

The first run of ``signoff run signoff/stu_slice_1250_spares.toml --release`` failed on three checks that could not run::

    ERROR macros       14 of 15 items passed
            error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory'))
    ERROR gatesim      0 of 1 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for stu_slice_1250_spares: run once with --record, and commit it

The patched sources in ``build/eco1/src`` were being copied again by ``make eco-sources`` while the run read them, since the grade's reset test was being edited at the same time. Every other check passed. The runs that recorded the figures went on once the test was committed. The slice's run, in a folder of its own, passed (``SIGNOFF PASS stu_slice_1250_spares: 29 passed``). The top's run started beside it and read the slice's earlier report, so its levels check failed and nothing else::

    FAIL  levels       0 of 1 items passed, 0 s
            fail stu_slice: build/signoff/stu_slice_1250_spares/report.json says FAIL
    SIGNOFF FAIL fagaras_stu_1250_spares (not signed off): 29 passed; failed: levels

Run alone once the slice's passing report stood in its place, the levels check passed. Both runs wrote their figures to runs/signoff.csv.

.. list-table:: Sign-off figures, release 2.0 (runs/g1250_2.rst) against the working build of 2.1
   :header-rows: 1

   * - Figure
     - Slice 2.0
     - Slice 2.1
     - Top 2.0
     - Top 2.1
   * - setup at SS
     - +30.1 ps
     - +43.2 ps
     - +55.5 ps
     - +29.4 ps
   * - hold at FF
     - +6.4 ps
     - +8.8 ps
     - +10.0 ps
     - +10.8 ps
   * - port registers from the mean clock arrival
     - 6.7 ps
     - 11.9 ps
     - 5.6 ps
     - 6.5 ps
   * - static IR drop, VDD and VSS (estimates)
     - 0.849% and 0.586%
     - 0.849% and 0.586%
     - 1.663% and 1.521%
     - 1.671% and 1.528%
   * - power on the workload
     - 34.7 mW
     - 34.8 mW
     - 157.7 mW
     - 158.3 mW
   * - cells from synthesis
     - 10,497
     - 10,497
     - 16,076
     - 16,197
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The top's setup path at sign-off is the one of the flow's report, ``egress_a_ready`` to the enable of ``u_link_a.u_head_gate``, and the loss against 2.0 is explained under Finished layouts. The slice's port register furthest from the mean is a spare flip-flop (``spare_c17_dff_1``), which the sign-off command counts among its 2,750 port registers, 11.9 ps early against the 40 ps allowed. Its top synthesizes to 121 more cells than 2.0's, against the views of the 2.1 slice. Equivalence and the RTL checks passed at both levels with no entry for the spares.

CI
--

The sign-off command's bench check runs only the testbench of the design file, the same ``fagaras_stu_tb`` at both levels, while a slice's extra bench counts only in coverage and mutants. CI therefore runs the bench once for each RTL and testbench, through ``fagaras_stu`` (release 1.0) and ``fagaras_stu_1250_spares`` (the RTL and testbench of 1.1 to 2.1), and coverage and mutants through both 2.1 configurations, each level's mutants in a run of their own with ``--out`` and ``-j``. Timed alone with four cores, each check that simulates builds its own copy of the 1.1 testbench, about 19 minutes for a plain build and 25 with coverage:

.. list-table:: Checks of the 2.1 configurations timed alone
   :header-rows: 1

   * - Check
     - Time
   * - ``stu_slice_1250_spares`` coverage
     - 1,523 s
   * - ``stu_slice_1250_spares`` mutants
     - 1,479 s
   * - ``fagaras_stu_1250_spares`` bench
     - about 1,183 s
   * - ``fagaras_stu_1250_spares`` mutants
     - 1,423 s

Three rehearsals of ``.ci/run`` in a fresh clone with an empty ``HOME`` passed, in 1,877 s, 1,798 s and 1,654 s, the last at commit 768ff81 with the final structure and a load of 6 to 21 from other runs. The longest parts were the two coverage runs (1,632 s and 1,617 s), set by their coverage builds, so CI stays over 20 minutes; the design checks of all nine configurations took 117 s, the 2.1 slice through placement, equivalence, early check and floorplan check 92 s, and the 2.1 top's early check 90 s.

Own checks
----------

``make own-checks RELEASE=2.1`` in the working build passed 16 of 16 once a stale report was moved aside. Its first pass failed ``check-ir`` on the report of an earlier, partial run of ``fagaras_stu_1250`` left in ``build/signoff``, which the check reads with every other report there::

    check-ir             FAIL  FAIL ir: build/signoff/fagaras_stu_1250/report.json: the ir check has no drop items

With that folder moved out, ``make check-ir RELEASE=2.1`` passed (sums 2.520% on VDD and 2.114% on VSS). The scan shift passed through all eight chains of each level with the spare flip-flops in them, the clock slew is 62.8 ps at worst, the SLVT share 1.36% in the slice, 0.47% in the top and 1.08% flat, and the first-copy latency 11, 11, 13 and 13 cycles on the RTL and the final netlists. ``make handoff check-handoff RELEASE=2.1`` built and read back the hand-off set, 77 checks passed, the two spare lists among them. Its pin files are byte for byte those of release 2.0, and every pin of both LEFs (1,487 and 881) is written exactly as in release 2.0's.
