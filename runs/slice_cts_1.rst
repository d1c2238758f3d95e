Slice clock tree
================

The clock tree stage (``make cts-slice``) starts from the placed slice of
slice_place_2 and loads the slow and fast corners, the slow one first, so
that the tree is built to it. Clock wires are estimated on M5. The five
clock pins of the four macros are taken off ``clk`` while the tree is built,
so that it balances the 5,095 registers alone, and the tree is held to a
skew of 20 ps::

    [INFO CTS-0901]  Latency 210.7 - 221.4 ps, skew 10.6 ps, largest slew at a register 36.4 ps, wire 13108 um
    [INFO CTS-0018]     Created 296 clock buffers.

The SDC is then read again with the tree marked as built, so that the port
budgets count from the registers' mean arrival, and setup and hold are
repaired at both corners with a hold margin of 6 ps. Detailed placement
follows, and the stage writes its database, DEF and netlist to
``build/stu_slice/4_cts``.

The macros took three tries. Hung on the leaf net whose buffer stood
nearest, the path table was clocked at 342 ps against a mean of 208 ps,
since its pin lies 58 um from any leaf, and hold repair needed 2,995
buffers, most of them at its inputs. The search had also taken a net that
drives only a clock gate for a leaf, which clocked an entry bank at 110 ps.
``repair_clock_tree`` run on the hung macros raised the skew to 200 ps. Each
macro now gets a buffer of its own beside its clock pins, of the size of the
nearest leaf buffer and fed from that buffer's input net, and clock gates no
longer count as registers when leaves are found. The macros are then clocked
9 to 46 ps after the mean at the slow corner. A hold margin of 10 ps took
1,699 hold buffers and 6 ps took 1,165.

=================================  ===============  ==================
figure                             after placement  after clock tree
=================================  ===============  ==================
setup WNS, TNS at the slow corner  +42.5 ps, 0      +9.3 ps, 0
hold WNS, TNS at the fast corner   not run          +7.1 ps, 0
hold WNS at macro inputs (fast)    not run          +18.6 ps
mean clock latency (slow, fast)    ideal            208.0 ps, 117.7 ps
register skew (slow, fast)         ideal            18.6 ps, 16.0 ps
macro latency (slow)               ideal            217.3 to 254.1 ps
port register spread (slow, fast)  ideal            8.0 ps, 9.9 ps
cell area                          2,493.4 um2      2,660 um2
=================================  ===============  ==================

The spread is the largest distance of a register on a port path from the
mean arrival. The limit is 44 ps (5% of the period), and 2,755 registers
were counted, those on the scan ports aside. Skew is the spread of arrival
over the registers alone. The tree reaches the clock gates up to 128 ps
before the last register, which ``report_clock_skew`` counts as 156 ps of
setup skew at the gates' enable checks. Setup repair closed those checks
first, from::

    0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -187.581 |    -1214.1 |     10 | u_queue.g_entry\[4\].u_gate.u_icg/ENA

Most hold buffers sit on shift paths, where a chain joins neighbours under
different gates. The worst hold path left runs from
``u_walker.g_entry[0].data[147]`` to the scan input of
``u_walker.g_entry[2].data[147]``, whose gated branch has one buffer more
and reaches it 20 ps later at the fast corner.

.. image:: slice_cts_1.png
   :width: 300

All figures rest on estimated wires and on the macros' typical view, so
they are estimates. The slice's timing views were not written from this
stage, and the top still reads the views of the placed slice.
