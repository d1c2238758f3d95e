Register access and core reset: the mend and the layouts of releases 1.3 and 2.3
===============================================================================

A register write could be performed twice around a core reset, in both grades that shipped (releases 1.2 and 2.2). The register side holds ``request`` until the master drops ``reg_req`` after ``reg_ack``. The core reset cleared ``busy``, ``start`` and ``ack`` of the configuration master, which then accepted the same request again when the core left reset and sent the command to its target a second time. A counter write performed twice sets the counter back to the written value after headers have used it, so a split stream repeats sequence numbers, each of which the listener drops as a duplicate. The same cause cleared ``INFO`` bit 8 twice and ran a table read twice.

Three cases were reported: a write acknowledged before ``rst_n`` fell with ``reg_req`` still high; a write performed by the slice whose answer had not reached the core when ``rst_n`` fell, where a header in the first cycle after the reset took the written value before the repeated command arrived; and an access abandoned by ``reg_rst_n`` during a core reset. Remembering through the reset only that the held request was answered would mend the first and not the second.

Mend
----

Commit 0ac1334 keeps the answer of every target through the core reset. Each slice's ``performed``, ``ack`` and ``read_data``, the near slices' returns of the far ones, the top target's ``finished`` and ``ack`` and the core's ``ack`` lost their reset. An access performed up to the cycle in which the reset takes effect is then answered within the reset, since the answer takes at most four ``clk`` cycles and the reset at least 12. The reset still clears the command registers on the way to a target, so an access that it stopped before its table was never performed, and the core takes it again after the reset, once.

The first version loaded ``busy`` with ``ack`` alone while the reset lasted. The grade's reset test failed on it from every start, with 40 errors of the kind::

    ERROR at 14608.647 ns, slice table write, rst_n alone at 20.6 clk cycles into the access: read of target 1 register 2 not acknowledged after 201 reg_clk cycles

An answered access whose request fell in the last cycle of the reset left ``busy`` set with ``ack`` clear, and no later access was taken. With ``busy`` loaded from ``ack`` and ``request``, the test passed 9 of 9 runs.

The register port model, which now counts the performs of each request, then found a case that the simulations did not reach. A register side reset abandons an access that its target performs in the cycle that a core reset takes effect. The reset loads ``busy`` low, and the late answer raises ``ack`` for one cycle. With fewer than four ``clk`` edges in a ``reg_clk`` period, the register side starts its next request on the low ``busy`` and takes that pulse as its acknowledge, with the old ``rdata``. The shipped clocks give 5.6 and 6.25 edges a period, and the Interface allows two. Commit 2ac178f makes the reset keep or take an answer only while the request is high, and the model passes at two edges a period (Plan, section Model check).

Tests
-----

``tests/fagaras_stu_counter_reset_tb.sv`` runs the reported sequence with ``rst_n`` falling at every ``clk`` cycle from ``reg_req`` of the counter write to 40 cycles after ``reg_ack``, with headers 60 cycles after the reset and from its first cycle, and with ``reg_rst_n`` inside the core reset, and checks that no number of the stream repeats. ``make counter-reset`` runs it on the judged release's RTL from three ``reg_clk`` phases, and ``make counter-reset-bad`` on a copy whose master is that of before the mend, line for line.

.. list-table:: Counter reset test, seed 1
   :header-rows: 1

   * - RTL
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - before the mend, headers 60 cycles after the reset
     - 89 repeated numbers in 21 scenarios
     - 82 in 20
   * - before the mend, headers from the first cycle
     - 130 in 38 scenarios
     - 122 in 37
   * - before the mend, ``reg_rst_n`` inside the core reset
     - 274 in 113 of 1,001 scenarios
     - 294 in 131 of 962
   * - after the mend (2ac178f), seeds 1 to 3
     - BENCH PASS, 1,155 scenarios
     - BENCH PASS, 1,110 scenarios

The test cannot show a second perform in the 60-cycle variant for ``rst_n`` about 6 to 22 cycles after ``reg_req``, since no header takes a number after the first perform there; the variant with headers from the first cycle covers that window.

Layouts
-------

Both grades were synthesized and laid out again from the mended RTL, release 1.3 at 888.9 ps from the RTL with the 1.1 patches and release 2.3 at 800 ps with spare cells from that RTL with the 2.2 patches as well, with the scripts of releases 2.0 and 2.1 and the top's upper grid drawn for the bump map in both. Slice and top both passed at the first attempt. The second change (2ac178f) touches only the configuration master, so the slices' netlists came out the same and only the tops were laid out again.

.. list-table:: Final stage of each layout, working build
   :header-rows: 1

   * - Layout
     - Cells at synthesis
     - Setup at SS
     - Hold at FF
     - Overflow after global routing
     - Router violations
   * - 1.3 slice
     - 10,318
     - +10.6 ps
     - +8.8 ps
     - 1
     - 0
   * - 2.3 slice
     - 10,365
     - +23.2 ps
     - +7.5 ps
     - 2
     - 0
   * - 1.3 top, 0ac1334
     -
     - +131.4 ps
     - +16.2 ps
     - not read
     - 0
   * - 2.3 top, 0ac1334
     -
     - +34.5 ps
     - +10.5 ps
     - not read
     - 0
   * - 1.3 top, 2ac178f
     - 15,988
     - +126.0 ps
     - +11.5 ps
     - 3
     - 0
   * - 2.3 top, 2ac178f
     - 16,269
     - +31.2 ps
     - +13.1 ps
     - 12
     - 0

``make flat-timing`` passed on both releases, with every slice pin within its budget in all four placements.

.. list-table:: Least flat margins at a slice pin
   :header-rows: 1

   * - Release
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - 1.3
     - 49.0 ps (``u_slice1/north_hdr_data[218]``)
     - 6.1 ps (``u_slice0/pass_da_index[4]``)
     - 2.3 ps (``u_slice0/pass_da_index[4]``)
   * - 2.3
     - 31.0 ps (``u_slice0/pass_valid``)
     - 6.2 ps (``u_slice1/pass_data[165]``)
     - 5.1 ps (``u_slice1/copy_data[16]``)

.. image:: mend_1.png
   :width: 200

The 2.3 top, with its 42 spare clusters framed and the four slices in green (``make picture-spares RELEASE=2.3``); ``mend_1_slice.png`` is its slice with 18 clusters, and ``mend_1_top_1125.png`` the 1.3 top.

The slices' timing at SS is lower than that of releases 1.2 and 2.1 (+34.8 and +43.2 ps at sign-off), since the slices were synthesized and placed again. The sign-off of both releases is in runs/mend_2.rst.
