Integration
===========

FAGARAS-STU is delivered as one hard macro, ``fagaras_stu``, with its four ``stu_slice`` partitions merged into its GDS, in two speed grades: release 1.2 at 1.125 GHz and release 2.2 at 1.25 GHz. Release 2.2 is release 2.1, the grade with spare cells for metal-only ECOs, with one such ECO made in the slice, and the two grades now differ in one rule of their function (section Release 2.2 and its metal-only ECO). The chip places it with its short south edge against the switch core, where the parser and the queue manager abut, and connects its clocks, resets, register port, scan ports and supplies as given here. ``make handoff`` writes the views named below into ``build/handoff-1.2`` from the final layouts of ``make signoff``, and ``make handoff RELEASE=2.2`` those of the 1.25 GHz grade into ``build/handoff-2.2`` (``RELEASE=1.0``, ``1.1``, ``2.0`` or ``2.1`` writes those of an earlier release). Figures of release 1.2 come from the clean sign-off run of commit 1b88fda (runs/clean_signoff_2.rst), whose layouts release 1.0 carries unchanged. Release 1.1 leaves every figure here as it is, to within 0.3 ps and 0.1 mW (runs/eco1_2.rst), and release 1.2 moves the timing figures by the amounts given below. Where the 1.25 GHz grade differs, section The 1.25 GHz grade gives its figure, and the next section gives what release 2.1 adds to release 2.0.

Release 2.2 and its metal-only ECO
----------------------------------

Release 2.2 replaces release 2.1 as the 1.25 GHz grade. Its top is release 2.1's layout, with the same DEF, netlist and parasitics, and its GDS merges the 2.2 slice. The slice is the 2.1 slice with a fix made in the metal layers alone, on 17 of its spare cells: no cell was added, removed, moved or resized, and every layer below V1 is as in release 2.1. A chip that has taken release 2.1 takes release 2.2 with new masks for the slice's V1 to V5 and M2 to M6 only, in each of the four slices, and with the same clocks, reset lengths, port budgets, outline, pins, pin file, supply pins and bump map.

The function changes in one rule, so software must know which grade it drives:

.. list-table:: The two grades that ship
   :header-rows: 1

   * - Item
     - Release 1.2 (1.125 GHz)
     - Release 2.2 (1.25 GHz)
   * - a header without a recognised R-TAG that meets a valid merge entry
     - rebuilt as a merge copy under the compound handle, role 2, with the entry's VLAN action and DA template
     - passed as for a not-valid entry: window, handle and port unchanged, role 3, sequence number valid clear, no DA template
   * - slice ``INFO`` bit 8
     - reads 0, writes ignored
     - set by such a header, cleared by a write of one and by the core reset (Interface, section Register port)
   * - top ``INFO`` (target 4)
     - bits [7:0] only
     - the same
   * - every other header, role and register
     - the same in both
     - the same in both

A merge entry joins the copies of a member stream, which carry an R-TAG, so a stream that reaches a merge entry without one is misconfigured. On release 2.2 software can poll ``INFO`` bit 8 of each slice to find it, and write the bit with one to clear it.

.. list-table:: Layers of the slice that release 2.2 changes (make compare-masks RELEASE=2.2)
   :header-rows: 1

   * - Layers
     - Release 2.2 against 2.1
   * - wells, fins, gate, active, implants, ``LIG``, ``LISD``, ``V0``, ``M1``, threshold layers, boundary
     - equal
   * - ``V1``, ``M2``, ``V2``, ``M3``, ``V3``, ``M4``, ``V4``, ``M5``, ``V5``, ``M6``
     - changed, on 33 nets
   * - pin shapes on M3, M4 and M6
     - equal

The hand-off set of release 2.2 is that of release 2.1 for the new layouts. Its pin files and LEF pins equal those of 2.1, and its bus plan and latency report are those of 2.2. Each level's spare list (``stu_slice_spares.tsv``, ``fagaras_stu_spares.tsv``) marks each spare as free or used, with the new nets of each used one, and a generated file per level (``stu_slice_dont_touch.tcl``, ``fagaras_stu_dont_touch.tcl``) sets dont_touch on every free spare gate and tie, so that a chip's own repair steps leave them as they are. The used spares and the spare flip-flops carry none.

Release 2.1 and its spare cells
-------------------------------

Release 2.1 is release 2.0 with spare cells at both levels, and replaces it as the 1.25 GHz grade. A chip takes it exactly as it takes release 2.0: the same function, clocks, reset lengths, port budgets, outline, pins, pin file, supply pins and bump map, with every view but the pin file written again from the new layouts. The hand-off set adds a spare list for each level (``stu_slice_spares.tsv``, ``fagaras_stu_spares.tsv``), generated from the final DEF, with each spare's instance, cell, position in um and tie net.

.. list-table:: Spare cells of release 2.1
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
   * - ``stu_slice``, each of the four
     - 18
     - 324
     - 42.5 um²
   * - ``fagaras_stu``, its own logic
     - 42
     - 756
     - 99.2 um²

A cluster holds two ``INVx1``, a ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, three ``AO22x1``, an ``XOR2x1``, an ``XNOR2x1``, two ``SDFHx1`` scan flip-flops, a ``TIEHIx1`` and a ``TIELOx1``. Every standard cell of either level lies within 25 um of each of these cells. Clusters beside the port registers, the feedthrough stations and the slice's counter stage have SLVT gates (Plan, section Spare cells (release 2.1)).

Metal-only ECOs
~~~~~~~~~~~~~~~

A logic fix on a release with spare cells is made on the routed database of the level it touches, keeping every base layer, and is judged by a sign-off configuration of its own with the same limits and a frozen table that keeps ``base_layers``, ``placement``, ``clock_tree``, ports, pins, pin order and outline. Release 2.2 was made so, on the slice of release 2.1 (Plan, section Metal-only ECO (release 2.2)), in these steps:

#. The new RTL, a patch of the release's sources, is synthesized as the release was, only to find the changed cones: the registers whose next state changes, and any new register.
#. The ECO stage (``flow/stu_slice/eco3.tcl``) writes the change in terms of the routed netlist's register pins and of the few decode nets of that netlist that it names. The flip-flops give only ``QN``, so the change works on inverted outputs. Each gate takes the free spare of its kind nearest the middle of the cells it joins. A new register takes a spare flip-flop, whose clock is already on a leaf of ``clk``, whose ``SE`` is on ``scan_en`` and whose ``QN`` already feeds the next scan input, so only its ``D`` moves, and its reset is a gate on ``D``. The stage clears dont_touch on each spare it takes, and on its cluster's tie net while it disconnects an input from it.
#. Every net whose pins changed loses its wires. These nets alone are routed, in a scratch design read from the connected DEF in which every other net is special with its wires as fixed shapes, and their new wiring is spliced into that DEF, which is read back as the routed database. dont_touch is set again on every free spare, since DEF does not carry it. The router run on the routed database itself moves neighbouring wires and clock trunks.
#. The paths through every spare taken are read on extracted wires at that stage, and the change is rewritten until they close. The latest inputs should pass through one gate alone.
#. The release's finishing and view steps run unchanged. The fill stays as it was, since no cell moved.
#. ``make check-eco-wires`` compares the old and new final DEFs net by net, ``make compare-masks`` the GDS layer by layer, and ``make check-spares`` each used spare against the stage's record. The netlist is proved equal to the new RTL by the sign-off command and by ``make eco3-equiv-slice``, in which the used flip-flop takes its RTL register's name. Scan shift, flat timing in all four placements, the grade's reset test and the own checks run again, and the level's sign-off runs with the ECO configuration. The top, whose layout does not change, is held to its old DEF, netlist and parasitics by ``make check-top-unchanged``.

A spare gate driven from a cluster's ``TIEHI`` needs its output connected first. The spare list names the tie net and the use of each spare, so a script can find the free spares of one cluster by query.

The 1.25 GHz grade
------------------

Release 2.0 has release 1.1's function, cycle for cycle at every port, and the outline, pins, supply pins and bump map of release 1.2, so a chip can take either grade in the same place with no change but its clock and its core reset length. Both levels were synthesized and laid out again at 800 ps, so every view except the pin file is new. The figures below come from the sign-off runs of the clean run of release 2.0 (runs/g1250_2.rst), whose layouts equal those of runs/g1250_1.rst.

.. list-table:: Release 2.0 against release 1.2
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.0
   * - ``clk``
     - 1.125 GHz (888.9 ps)
     - 1.25 GHz (800 ps)
   * - ``reg_clk``, scan shift
     - 200 MHz, 100 MHz
     - the same
   * - ``rst_n`` minimum
     - 12 ``clk`` cycles, and at least two ``reg_clk`` cycles
     - 13 ``clk`` cycles, and at least two ``reg_clk`` cycles
   * - ``clk`` insertion delay, SS and FF
     - 322 ps and 194 ps
     - 335 ps and 202 ps
   * - ``reg_clk`` insertion delay, SS and FF
     - 99 ps and 60 ps
     - 88 ps and 54 ps
   * - port budgets outside the block
     - 355 ps ingress, 400 ps egress, 2.5 ns register port
     - the same, in ps; inside the block 420 ps and 375 ps remain
   * - outline, pins, pin file, pin order
     - 167.706 by 335.412 um, the pin file of section Pins
     - equal; the LEF's 881 pins and the pin file are the same as release 1.2's, and sign-off's frozen check found no change in ports, pins, pin order or outline
   * - supply pins and bump map
     - M9 straps 2.0 um wide, a pair every 8 um, the map of section Supply
     - equal; the grid below M9 is drawn again (Plan, section 1.25 GHz grade)
   * - power on the workload (estimate)
     - 142.4 mW
     - 157.7 mW
   * - static IR drop fed at the bump map, top and with a slice's drop added (estimates)
     - 1.77% and 2.54% on VDD, 1.66% and 2.18% on VSS
     - 1.66% and 2.51% on VDD, 1.52% and 2.11% on VSS
   * - scan chains
     - 8 chains of 3,519 to 3,525 flops
     - the same lengths and order of levels
   * - GDS, LEF obstructions, netlists, Liberty, SPEF, SDC
     - as released
     - new for both levels; the slice's SDC carries the budgets of Plan, section 1.25 GHz grade

Changes in release 1.2
----------------------

Release 1.2 draws the top's M8 and M9 power straps again so that the static IR drop is met with the supplies fed only at the bump map of section Supply. The change is an ECO on the routed top of release 1.1. No cell, signal wire, signal pin or slice changed.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1

   * - View
     - Release 1.2
   * - top GDS
     - changed on M8, V8 and M9 only
   * - top LEF
     - the supply pins change on M8 and M9: VDD and VSS are M9 straps 2.0 um wide, a pair every 8 um, where 1.1 had 1.6 um straps every 10.8 um and also listed its M8 straps; the supply pin shapes on M1, M2 and M6, the signal pins, the outline and the obstructions are unchanged
   * - bump map
     - new, section Supply
   * - pin file, outline, netlist
     - unchanged
   * - top SDC
     - the same constraints; the port budgets refer to the register nearest the mean clock arrival, which in 1.2 is another register
   * - top SPEF
     - extracted again; the signal wires on M7 now lie under more M8 metal, and their total capacitance rose by 0.55%
   * - top Liberty
     - written again from the new parasitics
   * - timing figures
     - top setup +130.0 ps at SS (+130.6 in 1.1), hold +13.6 ps at FF (unchanged), least flat margin at a slice pin 2.1 ps (2.7 in 1.1), worst clock slew 64.9 ps (64.6)
   * - slice views and GDS
     - release 1.1's, unchanged

Changes in release 1.1
----------------------

Release 1.1 changes the function of VLAN action 3 from keep to translate (Interface, section Translation). The change is an ECO inside the slice, made on the routed 1.0 layouts. Seven cells were added to each slice, and nothing else of either level moved. The top has no ECO in release 1.1, so its sign-off configuration has no frozen table. The own check ``make check-top-unchanged`` shows that its layout is release 1.0's.

.. list-table:: Views of release 1.1 against release 1.0
   :header-rows: 1

   * - View
     - Release 1.1
   * - top GDS
     - changed, merged again with the ECO slice
   * - top LEF, pin file, outline, netlist, SPEF, SDC
     - unchanged
   * - top Liberty
     - written again with the ECO slices; its area grows by 2.9 um² (the ECO cells of four slices) and its arcs move by 0.15 ps at most
   * - slice netlist, SPEF and GDS
     - changed, seven cells and their nets
   * - slice Liberty
     - written again from the ECO slice; the top times the same with it (setup +130.6 ps, hold +13.6 ps), and the least flat margins at the slice pins moved by 0.3 ps at most
   * - slice LEF, pins, outline and scan chains
     - unchanged
   * - slice SDC
     - the same constraints; the port budgets refer to the register nearest the mean clock arrival, which in the ECO slice is another register

Software that writes the stream entries and paths must note that action 3 no longer keeps an input VLAN tag as it is: it now keeps the input tag's PCP and DEI and sets the VID, and adds a tag to a header without one.

Outline and abutment
--------------------

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 167.706 by 335.412 um, a 1:2 rectangle, origin at the south-west corner
   * - south edge
     - the three links, ``clk`` and ``rst_n``, abutting the parser (ingress) and the queue manager (egress A and B)
   * - west edge
     - the register port with ``reg_clk`` and ``reg_rst_n``
   * - east edge
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``
   * - north edge
     - no pins
   * - signal layers
     - M1 to M7 inside the outline, pins on M3 on the south edge and on M4 on the west and east edges
   * - supply layers
     - M8 and M9 mesh over the whole outline, supply pins on M9

The chip may route over the block only on layers above M9. Every pin lies on the outline, so the neighbours connect by abutment or by straight wires into the edge.

Pins
----

The pin file (``fagaras_stu_pins.csv`` in the hand-off) gives each pin's name, direction, edge, layer and centre in um, read from the final layout. From west to east the south edge carries byte 0 of the ingress link, of egress link A and of egress link B, then byte 1 of each, and so on to byte 31, with bytes numbered as in Interface, section Link word. Byte k of the three links therefore lies in one group of 24 pins, and each link spans the whole edge in the neighbours' order. ``ingress_valid``, ``ingress_ready``, both egress valids and both egress readies lie beside the descriptor bytes at the east end, and ``clk`` and ``rst_n`` at the middle of the edge. The parser and the queue manager must place their own link pins in the same order so that no wire crosses another.

Supply
------

``VDD`` and ``VSS`` are the only supplies. The block's supply pins are the M9 straps of its mesh, 2.0 um wide, a pair every 8 um, which run north to south over the whole outline. The mesh reaches down through M8 and M7 to the slices' M6 pins and to the top's own rails. The chip must feed the straps from bumps in the array below. Every bump lies on the centre line of an M9 strap of its own net. The block draws about 143 mW on 0.056 mm² (about 2.5 W/mm², an estimate).

.. list-table:: Supply bump map, in um from the block's lower left corner
   :header-rows: 1

   * - Net
     - First bump
     - Pitch in x and y
     - Columns inside the outline
     - Rows inside the outline
   * - ``VDD``
     - (23.5, 4.0)
     - 40, 40
     - x = 23.5, 63.5, 103.5, 143.5
     - y = 4, 44, 84, ..., 324 (9 rows)
   * - ``VSS``
     - (3.5, 4.0)
     - 40, 40
     - x = 3.5, 43.5, 83.5, 123.5, 163.5
     - the same rows as ``VDD``

The array continues past the block's edges with the same pitch, so a chip bump grid of 20 um in x and 40 um in y, with the nets alternating along each row, serves the block when the block's origin sits on it as the table gives. The static IR drop of the top is signed off with the supplies fed at exactly these 81 points, one source a bump on its M9 strap (``signoff/fagaras_stu_bumps.toml``, written by ``make bump-sources`` from the map). Bumps outside the outline are not counted, and the chip's own grid above M9 adds nothing to that figure. Fed so, the top drops 1.77% on VDD and 1.66% on VSS, and 2.54% and 2.18% with a slice's own drop added (runs/eco2_2.rst, estimates).

Clocks
------

.. list-table:: Clocks at the block's pins
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Insertion delay to the registers, SS and FF
   * - ``clk``
     - south edge, middle
     - 1.125 GHz, and 100 MHz in scan shift
     - 322 ps and 194 ps, the mean over the top's registers, with the slices' registers within 6 ps of it
   * - ``reg_clk``
     - west edge
     - 200 MHz, asynchronous to ``clk``, and 100 MHz in scan shift
     - 99 ps and 60 ps

Every port budget counts from the mean clock arrival at the block's registers, so the chip's clock tree must treat the ``clk`` pin as a sink with the insertion delay above and balance the parser's and the queue manager's link registers to it. ``reg_clk`` reaches only the register port at the west edge, and its master must be balanced to the ``reg_clk`` insertion delay in the same way. ``clk`` must run at least twice as fast as ``reg_clk``. The block limits clock slew to 80 ps inside, and its clock pins need an input transition of at most 80 ps.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Active
     - Minimum length
     - Clock that must run during it
   * - ``rst_n``
     - low, asserted asynchronously
     - 12 cycles of ``clk`` (13 in release 2.0) and at least two cycles of ``reg_clk``
     - ``clk``
   * - ``reg_rst_n``
     - low, asserted asynchronously
     - 4 cycles of ``reg_clk``
     - ``reg_clk``

Each reset is released through its own synchronizer inside the block, so it may be released at any time, except that at power-up ``rst_n`` must be released no earlier than ``reg_rst_n``. Interface, section Resets, gives what each reset clears and the outcome of a register access that meets it.

Port budgets
------------

.. list-table:: Timing at the block's ports, from the mean clock arrival at its registers
   :header-rows: 1

   * - Ports
     - Outside the block, both directions
     - Driver and load assumed
   * - ``ingress_*``
     - 355 ps
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - ``egress_a_*`` and ``egress_b_*``
     - 400 ps
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - register port
     - 2.5 ns
     - ``BUFx2_ASAP7_75t_L``, 10 fF
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 2.5 ns, in shift mode
     - ``BUFx2_ASAP7_75t_L``, 4 fF

Hold budgets are 0 ps at every port, so each side repairs its own hold. Every link port is registered beside its pin. The SDC of each mode in the hand-off states these budgets as the block was signed off.

Scan
----

.. list-table:: Scan chains
   :header-rows: 1

   * - Item
     - Value
   * - chains
     - 8, ``scan_in[i]`` to ``scan_out[i]``
   * - length
     - 3,519 to 3,525 flops, the top's own 976 or 977, then 636 or 637 in each slice from ``u_slice0`` to ``u_slice3``
   * - shift
     - 100 MHz on both ``clk`` and ``reg_clk``, with ``scan_en`` and ``test_mode`` high
   * - clock domains
     - chain 0 starts with the ``reg_clk`` registers, followed by the lockup latch ``scan_lockup_reg_clk``, so the tester must pulse both clocks together
   * - polarity
     - the kit's scan flop has only an inverted output, so the data inverts at each flop. The chain report of each level in the hand-off lists every flop of each chain in shift order

The clock gates are open while ``test_mode`` is high. The asynchronously asserted reset synchronizers are not scanned. Hold ``rst_n`` and ``reg_rst_n`` high while shifting.

Hand-off views
--------------

.. list-table:: Views in ``build/handoff-1.2``
   :header-rows: 1

   * - Level
     - Views
   * - ``fagaras_stu``
     - GDS with the slices merged, LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF for each corner, SDC of the ``func`` and ``shift`` modes, pin file, scan chain report
   * - ``stu_slice``
     - LEF abstract, Liberty at each corner, netlist, SPEF for each corner, SDC of each mode with the slice port budgets, pin file, scan chain report
   * - both
     - the bus plan, and a manifest with each file's checksum and the commit

Each Liberty view was written in a session with only its own corner loaded and from constraints without driving cells, so its clock-to-output arcs hold no delay of an assumed driver.

Estimates and checks not made
-----------------------------

* The kit's SRAMs have a typical view only. Every timing figure through an SRAM is therefore an estimate, and the sign-off derates the SRAMs by 10% where other cells take 5%.
* The SRAMs' power for the IR drop is the specification's figure for each macro (Plan, section Layers and power), not a characterized one, so the IR drop figures are estimates.
* ASAP7 has no sign-off DRC deck. The sign-off command ran the flow's rule deck on a sample of windows of the GDS, not on the whole layout.
* LVS traced the metal and vias of the GDS against the netlist, with no devices extracted, since the kit's cells come as abstracts.
* Crosstalk was not analysed.
