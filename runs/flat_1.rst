Flat timing of both levels
==========================

``make flat-timing`` times the routed top with the four routed slices in
place. Each mode (func, shift) and corner (slow, fast) runs in a session of
its own that reads both levels' final netlists, links the top with the
slices as modules, reads the top's SPEF and each slice instance's SPEF under
its path, and reads the committed constraints with the clock tree marked as
built. The parasitics are read again after the constraints, because their
loads count only then. Each session writes its slack by path group, its
worst paths, and the arrival and required time at every pin of the four
slices. ``flow/flat_check.py`` then judges the four runs. It fails on any
negative slack, on any loaded net without parasitics, on a missing or
unreadable report, and on any slice pin outside its port budget. It first
runs the bad case in ``tests/cases/flat_bad``, which has a late pin, a
failing setup and a missing run, and must see all three fail. The four
sessions take 20 s together.

The budgets are those of the slice's sign-off configuration, counted as the
slice's own constraints count them. An input's outside share runs from the
late (or early) clock arrival at the slice's reference register, the one
nearest the mean arrival over the slice's registers, to the arrival at the
pin. An output's outside share is what the required time at the pin leaves
of the period after the setup uncertainty, from the same register's early
arrival, or for hold what the required time asks beyond its late arrival and
the hold uncertainty. The chain ports are judged in the shift mode only,
since the slice gives ``scan_out`` a multicycle path in the function mode.

Three layouts of the top were judged, each against the same routed slice.

=========================================  ==============  ==============  ==============
figure                                     view's delay    measured delay  committed flow
=========================================  ==============  ==============  ==============
slices' register mean against top's, slow  -48 ps          -4 to +3 ps     -5 to +3 ps
setup WNS clk, func slow                   +25.3 ps        not read        +29.6 ps
hold WNS clk, func fast                    -0.9 ps         met             +6.5 ps
worst budget miss                          23.0 ps         9.4 ps          none
least input margin, north, slow            -2.0 ps         +13.6 ps        +107.7 ps
least output margin, north, slow (shift)   -23.0 ps        -9.4 ps         +52.8 ps
least output hold margin, slow             -3.6 ps         +9.6 ps         +9.7 ps
=========================================  ==============  ==============  ==============

The first layout had the slices clocked 48 ps early (see the top clock tree
record). In flat timing the constraints' mean arrival then fell among the
slices' registers, which outnumber the top's by nearly three to one, so the
top's input ``egress_a_ready`` missed hold by 0.9 ps against a reference
register inside ``u_slice3``. The same offset let the top's egress buffers
ask the near slices to hold ``pass_data`` and ``copy_data`` up to 6.5 ps
past their budget. The second layout fixed the clock, and two north pins of the
near slices were still over, by 9 ps in the shift mode, where the far
slices' header stations are clocked and timed. The router had put two
buffers on each of those hops (see the top routing record). With the hops
as plain wires, every pin of the four placements is within its budget.

Two failures were then left, and both came from the constraints. In the
function mode ``scan_in[0]`` reached the scan input of a ``reg_clk``
register, where the bound of one ``clk`` period from ``clk`` to ``reg_clk``
applied on top of the 2.5 ns input budget of ``scan_in`` (-2.26 ns at the
slow corner). In the shift mode the paths from the register port's
``reg_clk`` registers to the ``clk`` registers of ``u_config_master`` kept
their hold check, which the flow's own mode drops, so the layout never
repaired them (42 ends, -219 ps at the slow corner). The constraints now
bound ``scan_in`` into ``reg_clk`` at the shift period in the function mode
and drop that hold check in the shift mode, and the check passes on the
committed layout::

    PASS flat reports: 4 runs of 4 read
    PASS flat setup: met in 4 runs
    PASS flat hold: met in 4 runs
    PASS flat budgets: 33008 arrivals and requirements within the slice's budgets, 7096 untimed pins (tied, open or held)
    4 passed, 0 failed

The untimed pins are the far slices' tied inputs and open outputs, and the
test inputs held by case analysis. Figures by run, in ps:

======  ======  =========  ========  ===========  ===========  ===========
mode    corner  setup clk  hold clk  setup path   least input  least hold
                                     delay group  margin       margin out
======  ======  =========  ========  ===========  ===========  ===========
func    slow    +29.6      +15.9     +660.7       +103.4       +9.7
func    fast    +266.8     +6.5      +782.2       +47.0        +6.7
shift   slow    +5034.2    +17.7     +775.0       +103.4       +9.7
shift   fast    +5030.9    +6.5      +828.5       +47.0        +6.7
======  ======  =========  ========  ===========  ===========  ===========

The least margins are those of the early side of the slice budgets, which
are the tighter ones. Func setup at the slow corner is the slices' own
(+29.6 ps against +27.4 ps in the slice's finishing report), since the
slack inside the slices is timed here with the top's clock at each slice's
pin.

The flat check is not part of ``make check``, because it needs both routed
levels. The budgets are judged at the slices' pins, so the wire inside a
slice between its pin and its port buffer counts inside, as in the slice's
own timing.
