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
as plain wires, every pin of the four placements is within its budget::

    PASS flat reports: 4 runs of 4 read
    FAIL flat setup: func fast path_delay -1959.4 ps, 1 ends; func slow path_delay -2257.7 ps, 1 ends
    FAIL flat hold: shift fast clk -145.0 ps, 42 ends; shift slow clk -219.2 ps, 42 ends
    PASS flat budgets: 33008 arrivals and requirements within the slice's budgets, 7096 untimed pins (tied, open or held)
    2 passed, 2 failed

The untimed pins are the far slices' tied inputs and open outputs, and the
test inputs held by case analysis.

Two failures remain, and both come from the constraints, not the layout.
Sign-off's slack group, which times the top alone by the slice views, finds
the same two.

* In the function mode ``scan_in[0]`` reaches the scan input of a
  ``reg_clk`` register. The bound of one ``clk`` period on paths from
  ``clk`` to ``reg_clk`` then applies on top of the 2.5 ns input budget of
  ``scan_in``, and the path misses by 2.0 to 2.3 ns. The flow's own mode
  bounds the test inputs into ``reg_clk`` at 5 ns, and the function mode has
  no such line.
* In the shift mode the paths from the ``reg_clk`` registers of the register
  port to the ``clk`` registers of ``u_config_master`` keep their hold
  check, since the crossing's hold exceptions stand only outside the shift
  mode. The ``reg_clk`` tree reaches its registers about 100 ps after the
  edge and the ``clk`` tree about 350 ps, so 42 ends miss hold by up to
  219 ps at the slow corner. The flow's own mode drops the same hold checks,
  so the layout never repairs them.

Figures by run, in ps:

======  ======  ==========  =========  ==============  ==============
mode    corner  setup clk   hold clk   setup path      hold reg_clk
                                       delay group
======  ======  ==========  =========  ==============  ==============
func    slow    +29.6       +15.9      -2257.7         +62.5
func    fast    +266.8      +6.5       -1959.4         +21.7
shift   slow    +5034.2     -219.2     +775.0          +62.5
shift   fast    +5030.9     -145.0     +828.5          +21.7
======  ======  ==========  =========  ==============  ==============

The slack inside the slices is timed here with the top's clock at each
slice's pin, and func setup at the slow corner is the slices' own
(+29.6 ps, against +27.4 ps in the slice's finishing report). Sign-off of
the top has run its slack, electrical and clocks groups only, and the flat
check is not part of ``make check``, because it needs both routed levels.
