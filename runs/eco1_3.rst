Release 1.1: the top signed off without a frozen table
=======================================================

Commit 6b0bd84 takes the frozen table and the five ECO goals out of the top's configuration of release 1.1 (``signoff/fagaras_stu_eco1.toml``), since no ECO changes the top, and empties ``signoff/pending``. The slice's configuration keeps its frozen table and targets. The same commit adds directed copies with the DA template enabled to the ``vlan_translate`` run. ``make signoff`` then ran in a fresh clone of 6b0bd84 with an empty build folder, 4 synthesis and 8 layout threads.

Bench
-----

The ``vlan_translate`` run in ``eco/bench.patch`` now also loads, in every slice, a merge entry and a two-path split with action 3 and the DA template enabled. The merge headers alternate their egress port between link A and link B, and the two paths of the split go to one link each, so template copies leave on both links. The twelve template indices of the run are written on both links with values whose DA byte 0 differs per link. Each template copy is checked as the run's other copies are: against the scoreboard, and against an expected window built from the Interface, with bytes 0 to 5 taken from the template of the copy's link. The run now checks 480 copies, 240 of them with a template.

On the patched RTL every run of the top's bench passed. With the patched bench on the 1.0 RTL, ``vlan_translate`` failed: under the default limit the scoreboard stops the run after 12 errors, 5 of them on template handles, and with the limit raised the run's own check failed on all 240 template copies (80 merge, 160 split, 120 on each link), each with the right DA and the 1.0 VLAN tag::

    action 3 split copy with DA template fe of shape 3 on link A
      seen   ... window 0adf8e36ef04e61c7f5a73e58100e5a1f1c1...
      wanted ... window 0adf8e36ef04e61c7f5a73e58100e63cf1c1...

The slice-alone bench has no directed action 3 part. It checks only the template enable and index that the slice passes on, and its random entries already take action 3 with the enable set, so it was left as it is.

Layouts
-------

The final DEF and GDS of both levels of release 1.0, the ECO slice's DEF, GDS and netlist, and the top's ECO DEF, GDS and SPEF are byte for byte equal to those of the clean run of f1d3549 (runs/eco1_2.rst). The changes of 6b0bd84 touch no layout input.

Sign-off
--------

::

    SIGNOFF PASS stu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS stu_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fagaras_stu_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every configuration passed against its recorded figures in ``runs/signoff.csv``. The top's ECO configuration has no frozen table, so it has no ECO figures to record, and its recorded row passed unchanged. The slice's frozen check counted 7 cells added, none removed, resized or moved, and 16 nets rerouted, as in runs/eco1_2.rst.

The run of ``fagaras_stu`` (release 1.0) stopped at once with "holds files that signoff did not write": an earlier start of this clean run had been stopped, and one of its processes wrote into that report folder after the build folder was emptied. The folder was removed and the configuration was run again in the same build::

    SIGNOFF PASS fagaras_stu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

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

The figures equal those of runs/eco1_2.rst: slice setup +34.8 ps and hold +9.8 ps, top +130.6 and +13.6 ps, least flat slice-pin margin 2.7 ps (hold at ``u_slice1/pass_data[66]``), IR sums 1.87% on VDD and 1.65% on VSS, worst clock slew 64.6 ps. The bus plan that the run wrote differs from ``doc/bus_plan.rst`` only in the commit that it names. The whole run took 4,975 s.

Release 1.1
-----------

Release 1.1 is commit 6b0bd84, and it carries the layouts of f1d3549's build. In the build of the clean run, with nothing rebuilt, the sign-off command ran with ``--release`` on both ECO configurations, and ``make handoff check-handoff`` built the hand-off set of release 1.1 and read it back::

    SIGNOFF PASS stu_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fagaras_stu_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS check-handoff: 75 checks of 2 levels

The two release runs were first started side by side. The slice's run empties its report folder when it starts, and the top's run reads the slice's report for its power, IR and levels checks, so those three failed with "there is no file build/signoff/stu_slice_eco1/report.json", and the record check then missed ``power_mw``. The top's release run was made again once the slice's had finished, and its line is the one above. Both reports carry ``"release": true`` and an empty list of checks not run. The clean run of commit 54cf490, whose release 1.1 configurations and layouts are those of 6b0bd84, passed both of them with the release bars as well (runs/eco2_2.rst).

The hand-off set in ``build/handoff-1.1`` equals that of the clean run of f1d3549 file for file (LEF, Liberty, netlist and GDS compared). Its manifest names commit 6b0bd84 and notes uncommitted changes, because ``make signoff`` had written ``doc/bus_plan.rst`` again with the new commit in its first line.
