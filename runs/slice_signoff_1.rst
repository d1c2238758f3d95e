Slice sign-off
==============

The routed slice is finished by ``make final-slice``, which checks fill,
supplies and antennas, writes the final database, DEF and netlist to
``build/stu_slice/final`` and merges the GDS there. The kit's cells stay
instances of their own layouts, and the three memories, which the kit draws
in no GDS, are empty cells that sign-off takes as their LEF pins. Pin shapes
are copied onto the drawn metal of their layer. ``make handoff-slice`` then
writes the abstract and the slow, typical and fast timing views from the
final database, each corner in a session of its own, on extracted wires with
propagated clocks, into the folder that the top reads. The netlist, a SPEF
for each corner and the constraints go to ``build/stu_slice/handoff``.

The whole sign-off ran on the slice of slice_route_1 and failed on slack,
electrical, IR drop, mutants and record::

    FAIL  electrical   12 of 13 items passed, 68 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[4], scan_out[6]
    FAIL  slack        33 of 36 items passed, 69 s
            fail setup/func/SS: -4.35 ns (at least 0), scan_in[0] to u_copy_station.data_out[224]$_DFF_P_/SI; 8 of 10643 endpoints miss, by 34.48 ns in all
    FAIL  ir           1 of 2 items passed, 338 s
            fail drop/VSS: 1.0111 % (at most 1), 7.08 mV at u_translate.u_counters.u_macro (33.45, 104.976)

Scan outputs
------------

The chains are stitched after the ports are buffered, and the chains of
``scan_out[4]`` and ``scan_out[6]`` end on flops that also feed logic, so
those ports were driven straight from a flop. Placement now puts a buffer
between each chain end and its scan output pin, held with ``set_dont_touch``
so that repair keeps it.

IR drop
-------

Sign-off fed the slice over the whole length of its M6 pins, and the drop
still passed 1% at the counter file. Its 13 mA rose through the one VSS strap
of the core grid that crosses its 8.4 um width. The top feeds the slice only
where its M7 straps cross the M6 pins, every 10.8 um, and at those points the
same grid dropped 1.61% on VDD and 1.47% on VSS by the same solver. The
counter file now has an instance grid of its own with M5 straps at 1.35 um,
a quarter of the core pitch, joined to its M4 bars and to the M6 straps. The
sign-off configuration now names the 175 VDD and 200 VSS crossings over
``u_slice0`` as the feed points. Over the mirrored slices the crossings lie
elsewhere, and the same solver read 0.72% there, against 0.75% over
``u_slice0``.

Results
-------

The layout was run again from the grid to the final stage with both changes.
Router violations stayed at zero and the global route ended with 8 tracks
over the adjusted capacity, all with free tracks.

===================================  ==================  ==================
figure                               slice_route_1       after the fixes
===================================  ==================  ==================
verdict                              FAIL                OPEN
port buffers                         2 missing           none missing
IR drop, VDD and VSS                 0.96%, 1.01%        0.67%, 0.65%
IR feed                              whole M6 pins       top's crossings
setup, func, SS (all endpoints)      -4.350 ns           -4.343 ns
setup, func, SS (without scan_in)    +25.8 ps            +28.6 ps
setup, shift, SS                     +4.745 ns           +4.732 ns
hold, worst (FF)                     +8.1 ps             +4.6 ps
clock skew, port skew                27.1 ps, 15.2 ps    21.4 ps, 8.7 ps
clock slew at TT                     26.9 ps             29.4 ps
cell area                            2,754.7 um2         2,739.4 um2
wire length                          205,884 um          205,756 um
power (TT, workload)                 31.52 mW            31.53 mW
DRC markers judged, stock markers    0, 19,672           0, 19,115
flow's setup and hold (extracted)    +25.7 ps, +8.4 ps   +27.4 ps, +6.5 ps
===================================  ==================  ==================

The last whole run ended ``SIGNOFF OPEN stu_slice (not signed off): 25
passed; open: mutants, slack, record``, with the remaining failures listed in
the pending list. Slack has since passed (see below).

.. image:: slice_signoff_1.png
   :width: 300

Open items
----------

The func mode timed ``scan_in[0]`` to ``scan_in[7]`` against ``clk`` with
their 5 ns shift budget, so the eight paths to the first flop of each chain
missed by up to 4.34 ns at every corner. The constraints now give those inputs
the shift mode's cycles in func mode too, and the timing group, run again on
the same layout, passed all its checks::

    PASS  slack        36 of 36 items passed, 52 s
    figures: period_ns=0.8889 setup_slack_ns=0.028467 hold_slack_ns=0.004597 timed_endpoints=23032 exceptions=6 excepted_endpoints=32 multicycles=21

With no mutant on, the workload run fails on the RTL as Yosys reads it
(header #25 of handle 095 carries sequence number 0000 where 9847 is due),
while the bench passes on the same RTL in the simulator, so no mutant was
drawn. The record check needs a run with ``--record``, which was not made.

Hold at the fast corner is 4.6 ps by sign-off and 6.5 ps by the flow, so it
is below the 6 ps margin that the flow keeps for flat timing at the top. DRC
ran on 36 of the die's 112 windows. LVS traced metal and vias to the cells'
pins and extracted no device. The memories have typical Liberty only, so the
timing, power and drop figures that involve them are estimates.
