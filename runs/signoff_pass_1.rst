Whole sign-off of both levels
=============================

After the counter increment was rewritten as a masked word (so that the mutation check can simulate it) both levels were built again from synthesis to GDS, and the sign-off command ran whole on each, the slice first so that the top's levels check finds its passing run. The top's hold repair margin was raised from 6 to 10 ps first, because flat timing of the rebuilt design found three of slice 1's ``pass_data`` pins up to 0.7 ps past their output hold budget.

.. image:: signoff_pass_1.png
   :width: 200

The slice's first whole run after the rebuild passed every check but the record, which only asked for the figures to be recorded. It was made with ``--record``, and the next run gave::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS stu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's first whole run failed three groups, none of them on timing or layout::

    FAIL  structure    4 of 6 items passed, 33 s
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_reg_clk
            fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[10], reg_addr[11], reg_addr[4], ...
    FAIL  equiv        5 of 6 items passed, 184 s
            fail macros: 8 of 2598 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0], ...
    FAIL  rtl          5 of 6 items passed, 269 s

The lockup latch ends the ``reg_clk`` segment of chain 0, and ``reg_addr[11:4]`` are ignored by the specification, so both are listed under ``[[allow]]`` with those reasons. Slice 0's scan input is fed by the top's own chain segment in the layout and by ``scan_in`` in the RTL, so the comparison holds it at 0, as it holds ``scan_en`` and ``test_mode``. The second whole run, on commit 021f99a, passed::

    SIGNOFF PASS fagaras_stu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============================  ==================  ==================
figure                          stu_slice           fagaras_stu
==============================  ==================  ==================
setup slack, SS                 +26.6 ps            +124.7 ps
hold slack, FF                  +9.7 ps             +9.8 ps
port registers from the mean    18.4 ps             9.4 ps
clock latency                   202 ps              314 ps
static IR drop (estimate)       0.674%              1.124%
power (estimate)                31.4 mW             142.7 mW
lines and branches covered      100% and 100%       100% and 100%
DRC markers judged              0                   0
==============================  ==================  ==================

The top times its paths into the slices by the slices' Liberty views, so its slack leaves out paths inside them. ``make flat-timing`` covers those, and met setup by 29.0 ps and hold by 10.3 ps on the same build. Not checked by the command and noted by it: ASAP7 has no sign-off DRC deck, so the flow's deck ran on a sample of windows, LVS traced metal and vias with no device extracted, and every figure that involves the SRAMs rests on their typical-only views.
