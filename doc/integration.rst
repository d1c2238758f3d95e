Integration
===========

FAGARAS-STU is delivered as one hard macro, ``fagaras_stu``, with its four ``stu_slice`` partitions merged into its GDS, in two speed grades: release 1.3 at 1.125 GHz and release 2.3 at 1.25 GHz. The chip places it with its short south edge against the switch core, where the parser and the queue manager abut, and connects its clocks, resets, register port, scan ports and supplies as given here. ``make handoff`` writes the views named below into ``build/handoff-1.3`` from the final layouts of ``make signoff``, and ``make handoff RELEASE=2.3`` those of the 1.25 GHz grade into ``build/handoff-2.3``. The figures come from the clean sign-off run of runs/mend_2.rst. Where the grades differ, section The two grades gives each grade's figure.

The two grades
--------------

Both grades were synthesized and laid out again from the RTL in which a register access that meets a core reset is performed exactly once (Interface, section Resets). Releases 1.2 and 2.2 could perform such an access twice, and a counter write performed twice made a split stream repeat its sequence numbers. Every view and every mask of both levels is therefore new. A chip that took release 1.2 or 2.2 takes 1.3 or 2.3 in the same place, with the same outline, pins, pin file, pin order, supply pins and bump map, the same clocks, reset lengths and port budgets, and new GDS, LEF obstructions, netlists, Liberty, SPEF and SDC. The 1.125 GHz configurations of sign-off hold ports, pins, pin order and outline to the 1.25 GHz layouts.

The function of the two grades differs in one rule, so software must know which grade it drives:

.. list-table:: Function of the two grades
   :header-rows: 1

   * - Item
     - Release 1.3 (1.125 GHz)
     - Release 2.3 (1.25 GHz)
   * - a header without a recognised R-TAG that meets a valid merge entry
     - rebuilt as a merge copy under the compound handle, role 2, with the entry's VLAN action and DA template
     - passed as for a not-valid entry: window, handle and port unchanged, role 3, sequence number valid clear, no DA template
   * - slice ``INFO`` bit 8
     - reads 0, writes ignored
     - set by such a header, cleared by a write of one and by the core reset (Interface, section Register port)
   * - top ``INFO`` (target 4)
     - bits [7:0] only
     - the same
   * - a register access that meets a core reset
     - performed exactly once
     - the same
   * - every other header, role and register
     - the same in both
     - the same in both

A merge entry joins the copies of a member stream, which carry an R-TAG, so a stream that reaches a merge entry without one is misconfigured. On release 2.3 software can poll ``INFO`` bit 8 of each slice to find it, and write the bit with one to clear it.

.. list-table:: Figures of the two grades (runs/mend_2.rst)
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 2.3
   * - ``clk``
     - 1.125 GHz (888.9 ps)
     - 1.25 GHz (800 ps)
   * - ``reg_clk``, scan shift
     - 200 MHz, 100 MHz
     - the same
   * - ``rst_n`` minimum
     - 12 ``clk`` cycles, and at least two ``reg_clk`` cycles
     - 13 ``clk`` cycles, and at least two ``reg_clk`` cycles
   * - port budgets outside the block
     - 355 ps ingress, 400 ps egress, 2.5 ns register port
     - the same; inside the block 420 ps and 375 ps remain
   * - outline, pins, pin file, pin order, supply pins, bump map
     - 167.706 by 335.412 um, the pin file of section Pins, the map of section Supply
     - equal to release 1.3's
   * - setup at SS and hold at FF at sign-off
     - slice +12.9 ps and +8.5 ps, top +128.8 ps and +10.7 ps
     - slice +28.3 ps and +7.2 ps, top +34.3 ps and +13.1 ps
   * - power on the workload (estimate)
     - 142.5 mW
     - 159.2 mW
   * - static IR drop fed at the bump map, top and with a slice's drop added (estimates)
     - 1.50% and 2.27% on VDD, 1.38% and 1.90% on VSS
     - 1.68% and 2.53% on VDD, 1.54% and 2.12% on VSS
   * - scan chains
     - 8 chains of 3,520 to 3,525 flops
     - 8 chains of 3,550 to 3,555 flops, the spare flip-flops among them
   * - spare cells
     - none
     - 18 clusters in each slice and 42 in the top (section Spare cells (1.25 GHz grade))

Spare cells (1.25 GHz grade)
----------------------------

Release 2.3 has spare cells at both levels, for logic fixes made in the metal layers alone. The hand-off set adds a spare list for each level (``stu_slice_spares.tsv``, ``fagaras_stu_spares.tsv``), generated from the final DEF, with each spare's instance, cell, position in um and tie net, and a generated file per level (``stu_slice_dont_touch.tcl``, ``fagaras_stu_dont_touch.tcl``) that sets dont_touch on every spare gate and tie, so that a chip's own repair steps leave them as they are. The spare flip-flops carry none, since they sit in the scan chains.

.. list-table:: Spare cells of release 2.3
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
     - Largest distance from a cell to a spare of each kind
   * - ``stu_slice``, each of the four
     - 18
     - 324
     - 42.5 um²
     - 21.68 um
   * - ``fagaras_stu``, its own logic
     - 42
     - 756
     - 99.2 um²
     - 21.82 um

A cluster holds two ``INVx1``, a ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, three ``AO22x1``, an ``XOR2x1``, an ``XNOR2x1``, two ``SDFHx1`` scan flip-flops, a ``TIEHIx1`` and a ``TIELOx1``. Every standard cell of either level lies within 25 um of each of these cells. Clusters beside the port registers, the feedthrough stations and the slice's counter stage have SLVT gates (Plan, section Spare cells (release 2.1)).

Metal-only ECOs
~~~~~~~~~~~~~~~

A logic fix on a release with spare cells is made on the routed database of the level it touches, keeping every base layer, and is judged by a sign-off configuration of its own with the same limits and a frozen table that keeps ``base_layers``, ``placement``, ``clock_tree``, ports, pins, pin order and outline. Release 2.2 was made so, on the slice of release 2.1 (Plan, section Metal-only ECO (release 2.2)), by scripts that run at commit df0f440, in these steps:

#. The new RTL, a patch of the release's sources, is synthesized as the release was, only to find the changed cones: the registers whose next state changes, and any new register.
#. The ECO stage writes the change in terms of the routed netlist's register pins and of the few decode nets of that netlist that it names. The flip-flops give only ``QN``, so the change works on inverted outputs. Each gate takes the free spare of its kind nearest the middle of the cells it joins. A new register takes a spare flip-flop, whose clock is already on a leaf of ``clk``, whose ``SE`` is on ``scan_en`` and whose ``QN`` already feeds the next scan input, so only its ``D`` moves, and its reset is a gate on ``D``. The stage clears dont_touch on each spare it takes, and on its cluster's tie net while it disconnects an input from it.
#. Every net whose pins changed loses its wires. These nets alone are routed, in a scratch design read from the connected DEF in which every other net is special with its wires as fixed shapes, and their new wiring is spliced into that DEF, which is read back as the routed database. dont_touch is set again on every free spare, since DEF does not carry it. The router run on the routed database itself moves neighbouring wires and clock trunks.
#. The paths through every spare taken are read on extracted wires at that stage, and the change is rewritten until they close. The latest inputs should pass through one gate alone.
#. The release's finishing and view steps run unchanged. The fill stays as it was, since no cell moved.
#. The old and new final DEFs are compared net by net, the GDS layer by layer, and each used spare against the stage's record. The netlist is proved equal to the new RTL, with the used flip-flop under its RTL register's name. Scan shift, flat timing in all four placements, the grade's reset test and the own checks run again, and the level's sign-off runs with the ECO configuration. The top, whose layout does not change, is held to its old DEF, netlist and parasitics.

A spare gate driven from a cluster's ``TIEHI`` needs its output connected first. The spare list names the tie net of each spare, so a script can find the free spares of one cluster by query.

Earlier releases
----------------

Release 1.1 changed VLAN action 3 from keep to translate (Interface, section Translation), by an ECO of the 1.0 slice. Software that writes the stream entries and paths must note that action 3 keeps the input tag's PCP and DEI and sets the VID, and adds a tag to a header without one. Release 1.2 drew the top's M8 and M9 straps again for the bump map of section Supply, by an ECO of the 1.1 top, and release 2.0 was the 1.25 GHz grade laid out from synthesis. Release 2.1 added the spare cells, and release 2.2 the merge rule of the 1.25 GHz grade, by a metal-only ECO. Both grades of release 1.3 and 2.3 keep every one of these changes. The README gives the commit of each release.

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

``VDD`` and ``VSS`` are the only supplies. The block's supply pins are the M9 straps of its mesh, 2.0 um wide, a pair every 8 um, which run north to south over the whole outline. The mesh reaches down through M8 and M7 to the slices' M6 pins and to the top's own rails. The chip must feed the straps from bumps in the array below. Every bump lies on the centre line of an M9 strap of its own net. The block draws about 143 mW in release 1.3 and 159 mW in release 2.3 on 0.056 mm² (about 2.5 and 2.8 W/mm², estimates).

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

The array continues past the block's edges with the same pitch, so a chip bump grid of 20 um in x and 40 um in y, with the nets alternating along each row, serves the block when the block's origin sits on it as the table gives. The static IR drop of the top is signed off with the supplies fed at exactly these 81 points, one source a bump on its M9 strap (``signoff/fagaras_stu_bumps.toml``, written by ``make bump-sources`` from the map). Bumps outside the outline are not counted, and the chip's own grid above M9 adds nothing to that figure. Fed so, the top of release 1.3 drops 1.50% on VDD and 1.38% on VSS, and that of release 2.3 1.68% and 1.54%, and 2.27% and 1.90%, and 2.53% and 2.12%, with a slice's own drop added (runs/mend_2.rst, estimates).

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
     - 1.125 GHz in release 1.3 and 1.25 GHz in release 2.3, and 100 MHz in scan shift
     - 349 ps and 208 ps in release 1.3, 324 ps and 194 ps in release 2.3, the mean over the top's registers, with the slices' registers within 8 ps and 13 ps of it
   * - ``reg_clk``
     - west edge
     - 200 MHz, asynchronous to ``clk``, and 100 MHz in scan shift
     - 103 ps and 63 ps in release 1.3, 108 ps and 66 ps in release 2.3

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
     - 12 cycles of ``clk`` (13 in the 1.25 GHz grade) and at least two cycles of ``reg_clk``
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
     - in release 1.3, 3,520 to 3,525 flops, the top's own 976 or 977, then 636 or 637 in each slice from ``u_slice0`` to ``u_slice3``; in release 2.3, with the spare flip-flops, 3,550 to 3,555, the top's 986 or 987 and 641 or 642 in each slice
   * - shift
     - 100 MHz on both ``clk`` and ``reg_clk``, with ``scan_en`` and ``test_mode`` high
   * - clock domains
     - chain 0 starts with the ``reg_clk`` registers, followed by the lockup latch ``scan_lockup_reg_clk``, so the tester must pulse both clocks together
   * - polarity
     - the kit's scan flop has only an inverted output, so the data inverts at each flop. The chain report of each level in the hand-off lists every flop of each chain in shift order

The clock gates are open while ``test_mode`` is high. The asynchronously asserted reset synchronizers are not scanned. Hold ``rst_n`` and ``reg_rst_n`` high while shifting.

Hand-off views
--------------

.. list-table:: Views in ``build/handoff-1.3`` and ``build/handoff-2.3``
   :header-rows: 1

   * - Level
     - Views
   * - ``fagaras_stu``
     - GDS with the slices merged, LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF for each corner, SDC of the ``func`` and ``shift`` modes, pin file, scan chain report; in release 2.3 the spare list and the dont_touch settings of the spares
   * - ``stu_slice``
     - LEF abstract, Liberty at each corner, netlist, SPEF for each corner, SDC of each mode with the slice port budgets, pin file, scan chain report; in release 2.3 the spare list and the dont_touch settings of the spares
   * - both
     - the bus plan, the first-copy latency report, and a manifest with each file's checksum and the commit

``make handoff`` and ``make check-handoff``, with ``RELEASE=1.3`` and ``RELEASE=2.3``, ran on the layouts of the clean sign-off run and read every view back: 75 checks for release 1.3 and 81 for release 2.3, the spare lists and dont_touch settings among them. The pin files of the two grades are equal at both levels.

Each Liberty view was written in a session with only its own corner loaded and from constraints without driving cells, so its clock-to-output arcs hold no delay of an assumed driver.

Estimates and checks not made
-----------------------------

* The kit's SRAMs have a typical view only. Every timing figure through an SRAM is therefore an estimate, and the sign-off derates the SRAMs by 10% where other cells take 5%.
* The SRAMs' power for the IR drop is the specification's figure for each macro (Plan, section Layers and power), not a characterized one, so the IR drop figures are estimates.
* ASAP7 has no sign-off DRC deck. The sign-off command ran the flow's rule deck on a sample of windows of the GDS, not on the whole layout.
* LVS traced the metal and vias of the GDS against the netlist, with no devices extracted, since the kit's cells come as abstracts.
* Crosstalk was not analysed.
