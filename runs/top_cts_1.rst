Top clock tree
==============

The clock tree stage (``make cts-top``) starts from the top's placement and
loads the slow and fast corners, the slow one first. Clock wires are
estimated on M5. The two template tables leave ``clk`` while the tree is
built and are then hung on buffers of their own beside the leaf buffer that
stands nearest, as in the slice. The four slices stay on the net as sinks,
and the tree builder counts each with the clock tree delay of its timing
view. ``reg_clk`` gets a tree of its own to the 86 registers of the
register port at the west edge. The constraints are then read again with the
tree marked as built, and setup and hold are repaired at both corners with a
hold margin of 6 ps.

The first tree balanced the top's registers to the slice view's late clock
tree delay, 236 to 241 ps at the slow corner. That delay reaches the slice's
memories, which hang 35 to 80 ps after its registers, so the slices'
registers came out early. The stage's own estimate put them 25 ps before the
top's mean, and flat timing of both levels put them 48 ps before it at the
slow corner (322 against 370 ps) and 26 ps at the fast one. In flat timing
the early slices pulled the constraints' mean arrival into the slices, the
slices' copy outputs missed their hold budget into the egress buffers by up
to 6.5 ps, and the top spent 8,801 hold buffers, up to 16 on one egress
buffer bit.

The stage now measures the slices' own register latency before the tree is
built. ``flow/fagaras_stu/slice_clock.tcl`` reads the slice's hand-off
netlist and parasitics, drives ``clk`` with a 15 ps edge and no derate, and
takes the mean over the 5,099 registers::

    slow: register_mean_ps 189.3
    fast: register_mean_ps 111.9

The tree builder is given a run-time copy of the slice view in which both
clock tree delays are that mean. Timing after the tree reads the view as it
is. The slices' registers then come within 8 ps of the top's mean by the
stage's estimate, and within 5 ps in flat timing of the routed top (348 to
356 ps against 353 ps at the slow corner)::

    [INFO CTS-0901]  Latency 185.1 - 384.3 ps, skew 199.2 ps, largest slew at a register 45.3 ps, wire 18810 um
    [INFO CTS-0901]  Latency 102.9 - 103.7 ps, skew 0.8 ps, largest slew at a register 17.6 ps, wire 211 um

The first line counts the slices' pins without their own tree. The third
column below also has the router's crosstalk cures off and a buffer at
every port, which came with the routing work (see the top routing record),
and is the committed flow.

==================================  ===============  ===============  ===============
figure                              view's delay     measured delay   final settings
==================================  ===============  ===============  ===============
setup WNS, slow                     +94.8 ps         +43.8 ps         +74.8 ps
hold WNS, fast                      +7.6 ps          +6.6 ps          +7.1 ps
mean latency, slow and fast         382.1, 228.8 ps  360.7, 216.4 ps  368.0, 220.8 ps
register skew, slow and fast        20.3, 18.3 ps    20.6, 15.1 ps    20.2, 14.2 ps
port register spread, slow, fast    4.0, 4.1 ps      8.1, 7.7 ps      9.0, 5.9 ps
slices' registers against the mean  -25.5 ps         +11.3 ps         +7.8 ps
same, in flat timing (slow)         -48 ps           -4 to +3 ps      -5 to +3 ps
hold buffers after the tree         3,822            not counted      2,802
==================================  ===============  ===============  ===============

The spread is the largest distance of any of the 1,126 port registers from
the mean over the top's registers, and the limit is 44 ps. Sign-off's clocks
group passed on the routed top (16 of 16 items, port skew 8.8 ps, clock
skew 21.2 ps, clock slew 32.4 ps).

.. image:: top_cts_1.png
   :width: 300

The mean is measured at one edge rate for all four slices, and the far
slices' pins see a slower edge than the near ones, which shows as the 8 ps
between the columns in flat timing. The tables' hang points stand 15 and 35
um from their clock pins. The figures of this stage rest on estimated wires.
