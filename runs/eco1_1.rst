Release 1.1 ECO, first runs
===========================

These runs took the release 1.1 change through the ECO flow for the first time, in a build that held the layouts of the clean run of c9dde64 (runs/clean_signoff_3.rst), which release 1.0 carries. Every 1.0 stage reported its inputs unchanged, so the ECO started from the released databases. Layout steps ran at 8 threads, synthesis and equivalence at 4.

Patch and ECO stage
-------------------

The patched RTL synthesized to 10,387 cells and 4,895.5 um² against 10,377 cells and 4,894.6 um² for release 1.0, with the same registers. The ECO stage (``make eco-slice``) put the patch in at the path register instead (Plan, section Release 1.1 ECO)::

    eco: added 7 cells: eco1_action0_inv eco1_action0_nand eco1_pcp_select_nor eco1_pcp_select_inv eco1_pcp0_mux eco1_pcp1_mux eco1_pcp2_mux
    eco: moved loads: _14696_/A _14884_/A2 _14885_/A2 _14886_/A2
    eco: swept 0 cells:
    [INFO DPL-0007] Movable instances area: 0.73 um^2
    eco: 9 nets lose their wires
    [INFO GRT-0009] rerouting 16 nets.
    Total           659784           284            0.04%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

The first try moved every load of the changed nets, the new gates' own inputs among them, and so made four loops (STA-9763). The loads now move before the gates are added. The hold buffer on the action bit 0 flop and every scan input stay on the flop outputs, since their loads are scan inputs only. The ECO stage ran in 4 s, the slice's finishing step, GDS and three view sessions in under a minute, and the top's timing session and GDS merge in 73 s.

The equivalence checker proved the ECO netlist equal to the patched RTL (``make eco-equiv-slice``, exit 0). The same proof of the 1.0 netlist against the patched RTL failed with exit 1, at the output ``copy_data[100]`` first, which shows that it sees the change.

The ECO slice's abstract is equal to release 1.0's byte for byte. Its Liberty differs in the last digits of some load indexes and delays, and the budgets in its hand-off SDC refer to another register at the mean clock arrival (``u_translate.s4_header[121]`` for ``u_walker.s6_copy[36]``).

New tests against release 1.0
-----------------------------

The patched bench was built once in Verilator with the 1.0 RTL in place of the patched copy, and the patched model tests were run once against the 1.0 model. Every new action 3 case failed there. Of the top bench's 11 runs, only ``latency`` and ``counters``, which use no action 3, passed::

    _test.vlan_translate__seed.1     BENCH FAIL: 12 errors in test vlan_translate, seed 1
    _test.random__seed.1__trace      BENCH FAIL: 12 errors in test random, seed 1
    _test.workload__seed.1           BENCH FAIL: 12 errors in test workload, seed 1
    ERROR at 2765.679 ns: action 3 copy of shape 0 on link A
      seen   handle 500 port 1 in 14 out 14 ... window 517fd39ca564935563b69ff85b6300000000000000000000
      wanted handle 500 port 1 in 14 out 18 ... window 517fd39ca564935563b69ff881004a5c5b63000000000000

With the error limit lifted, the directed run reported all 240 of its copies from its own check. The slice-alone bench failed on the 1.0 slice with 536 errors (seed 1), the model tests failed in all 13 translate cases, and the 1.1 trace check rejected a trace of the 1.0 RTL. On the patched RTL every run passed, and the slice's and top's mutants and coverage met their bars (slice 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20 with the known equivalent mutant 4, lines and branches 100%).

Sign-off
--------

The slice's ECO configuration, run with the 1.0 bench still in the patched copy, passed every layout, timing and logic check, and the frozen check counted exactly the new gates. The 1.0 bench failed on the patched RTL in seven of the slice's nine runs, since they draw action 3 and expect the 1.0 tag::

    PASS  frozen       6 of 6 items passed
            pass placement: 0 changes
    figures: cells_added=7 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16
    FAIL  bench        5 of 12 items passed
            fail run/test=workload,seed=1: ... copy 0 on link B of header #17 (handle 095, tag 0011, in at cycle 6802) is wrong

With the patched bench and model, ``signoff run signoff/stu_slice_eco1.toml --record`` gave SIGNOFF PASS (29 passed) and wrote the slice's ECO figures to runs/signoff.csv.

The top's ECO configuration failed its frozen check before comparing anything::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself
    ERROR goals        7 of 12 items passed
            error cells_added: this run measured no figure cells_added; ...

The top's layout is kept as released, so its 1.1 DEF equals the 1.0 DEF byte for byte, and a DEF written again from the 1.0 database by the router is byte-identical too. The command takes equal files as a start that is the final layout, and gives no ECO figures, so the top's ECO targets cannot be judged either. Both stand in ``signoff/pending`` with a ``tool:`` reason. ``make check-top-unchanged`` stands in: it finds the DEF, netlist and SPEF equal byte for byte and the GDS equal in all 173 cells outside the slice, and fails on its two bad cases. All other checks of the top passed, with the levels check failing only while the slice's run still said FAIL.

.. list-table:: Before and after the ECO
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - slice setup, SS, sign-off
     - +34.6 ps
     - +34.8 ps
   * - slice hold, FF, sign-off
     - +9.7 ps
     - +9.8 ps
   * - top setup and hold, sign-off
     - +130.6 and +13.6 ps
     - +130.6 and +13.6 ps
   * - paths through the new cells
     - none
     - at least +224.0 ps setup (SS) and +61.7 ps hold (FF)
   * - least flat slice-pin margin
     - 2.6 ps hold, ``u_slice1/pass_data[66]``
     - 2.7 ps hold, ``u_slice1/pass_data[66]``
   * - slice cells placed
     - 15,175
     - 15,182
   * - static IR drop, slice and top (estimate)
     - 0.76% and 1.12%
     - 0.76% and 1.11% on VDD

Every own check passed on release 1.1 in this build (``make own-checks``), with the check-ir result once the top's ECO run had its report.
