Design review
=============

The plan was reviewed before any design work by readers who had the requirements and the plan only. They worked concrete cases through it and kept the faults they could show. A second review later read the plan against the requirements again. Each row gives the failing case, its severity, the change made or the reason for none, and the bench run or layout run that covers it. Run names are those of the top-level testbench (``+test=NAME``).

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Split handles 0x010 and 0x014 of slice 0 share counter word 1. Forwarding that compares handles lets the second header read a word that is written at the same edge, and a whole-word write restores the first lane, so a sequence number repeats.
     - high
     - Forwarding compares the word address (handle bits [10:4]) against the writes of the two previous edges and takes the whole word. Every write changes only its own lane through the write mask.
     - ``counters``, and the counter model of Plan, section Counter pipeline
   * - R2
     - A register port reset during an access held in the core lets the next access take the old acknowledge.
     - high
     - The core returns a busy level. After a register port reset the register side waits for its synchronizers to refill and for busy and acknowledge to be low before its next request.
     - ``register_reset``, and the register port model
   * - R3
     - ``ingress_ready``, the egress valids and ``reg_ack`` stay high into an asynchronously asserted reset, so a transfer is taken by logic that is in reset.
     - high
     - Each is gated after its register by its own domain's reset synchronizer, which asserts asynchronously.
     - ``resets``, ``core_reset``
   * - R4
     - The four slice macros stack to 201.6 um, against a slice height of 136 um.
     - high
     - Two macro columns at the outer side with a pin channel between them. The slice becomes 80 by 138 um and the outline 172 by 344 um before resizing.
     - slice floorplan and placement runs in runs/
   * - R5
     - A DA template write lets the second copy of a header that waits behind backpressure carry the new DA, which breaks a per-header rule.
     - medium
     - The DA tables are ordered per copy. The template word travels registered with its copy.
     - ``tables``
   * - R6
     - Pass, merge and invalid-entry copies have no source for their egress port.
     - medium
     - The input descriptor carries the egress port in bits [15:11].
     - ``random``
   * - R7
     - Balancing the top's port registers to the slices' insertion delay was thought to use up the egress budget.
     - none
     - Port budgets count from the mean clock arrival, so the insertion delay appears on both sides.
     - sign-off's clocks and slack groups at both levels, and flat timing (``make flat-timing``)
   * - R8
     - The top's IR run was thought to carry no slice current.
     - none
     - Each slice counts at the top with the power of its own run.
     - the top's sign-off ir group, which counts each slice with its own run's power

.. list-table:: Findings of the second review, and S5 from a simulation sweep
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - With link A granting a copy every cycle, a DA template access that waits for the template stages to empty never completes, and the whole register port stalls.
     - high
     - An access stops new grants on its link and waits only for the template stage, never for egress ready.
     - ``tables``, with the link fully loaded and with its ready held low
   * - S2
     - An asynchronously asserted reset reaches the synchronous logic at different times, so a write register can capture a cleared address and overwrite a table row that must survive reset.
     - high
     - The asynchronously asserted reset drives only the port gates. Every synchronous reset comes from a two-flop synchronizer without asynchronous clear and one distribution register, the same for the top and the slices.
     - sign-off's crossings check on the routed top, and the ``resets`` and ``core_reset`` runs
   * - S3
     - After a register port reset, synchronizers cleared to zero read idle while the core is still busy, so the next access takes the old acknowledge.
     - high
     - The busy and acknowledge synchronizers have no reset and the register side waits three ``reg_clk`` cycles before it reads them.
     - ``register_reset``
   * - S4
     - A core reset between the last staging write and its command clears the staging registers, and the command then writes zeros into a live entry.
     - medium
     - The staging and result registers have no reset and survive both resets.
     - ``core_reset``
   * - S5
     - A core reset that releases as the register side drops its request lets the core take the old request again, and the register side, reading lagging synchronizers, accepts its acknowledge for the next access, which returns wrong read data.
     - high
     - The register side waits three ``reg_clk`` cycles after every request falls, not only after its own reset.
     - ``core_reset``, with the reset release swept across the handshake

.. list-table:: Findings of the review of the first sign-off, and of the runs that followed
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The specification's limits gained goals on both outlines' area and a slice ceiling of 22,000 cells at RTL freeze, and the plan still gave the first size estimate.
     - low
     - The locked limits are copied unchanged, and the plan gives the corrected size of about 11,000 cells a slice with its reason.
     - sign-off's lock and goals checks at both levels
   * - C2
     - ``make signoff`` from a clean checkout synthesized the top without the slice's timing view, because make looked for the view when it started, and a second run then redid the top.
     - high
     - The top's synthesis and floorplan follow the finished slice's views, which always come from the final slice. CI's early check of the top has a synthesis of its own with the slice as a black box.
     - the clean runs (runs/clean_signoff_1.rst to runs/clean_signoff_3.rst), and the release run of ``make signoff`` in the last clean build, which reran no stage
   * - C3
     - ``signoff/pending`` was empty while the README listed misses of the project's own checks.
     - medium
     - Each miss of an own check stands in ``signoff/pending`` under a key without a colon, with its figure, until it passes.
     - ``signoff/pending`` and ``make own-checks``
   * - C4
     - The reference model's trace check failed on the random run, which writes tables during traffic, because it applied each write ahead of every later header in the log.
     - medium
     - The trace gives each table access the ``clk`` edges of its request and acknowledge, and the check applies the write as Interface, section Requests that meet, defines, accepting either outcome where the order is free.
     - ``make check-traces`` on every bench run, in CI, with bad traces for a write seen too early and too late
   * - C5
     - Two mutants survived: the slice's 106 (a doubled table access, seen only as a two-cycle ``cfg_ack`` at the slice pins) and the top's 4 (``accept`` held at 1). After the bench's start-up change moved its random draws, the top's 29 (a counter write mask bit of slice 3) survived too.
     - medium
     - The slice-alone bench checks the one-cycle ``cfg_ack`` and runs as an extra bench of the slice. The top's mutant 4 is equivalent at every port (Plan, section Verification). The counters run now carries every counter bit of every lane in every slice.
     - sign-off's mutants check at both levels
   * - C6
     - Neither SDC limited the clock slew, and the clock slew check only searched the SDC for a limit.
     - medium
     - Both levels limit clock paths to 80 ps (Plan, section Clocking and test). Each SRAM clock pin has a ``BUFx8`` of its own, whose feed is driven by a root-size buffer. The check reads the slew at every pin of both trees on the final layouts.
     - ``make check-clock-slew``, which failed at 85.0 ps on the first clean run and passes since
   * - C7
     - The least flat hold margin was 1.3 ps, at ``pass_data[164]`` of ``u_slice1``.
     - low
     - No slice pin moved past its budget in the clean rebuilds, so neither the budget's split nor a repair margin was changed. The margin is recorded with each run.
     - ``make flat-timing`` in each clean run
   * - C8
     - The run table left overflow and area as not read for routed runs.
     - low
     - New rows are written by ``scripts/run_row.py`` from the stage reports, the router's log and the sign-off report.
     - runs/runs.csv
   * - C9
     - At power-up, with ``rst_n`` released before ``reg_rst_n``, the core could take the register side's unknown request for an access and perform a command of unknown content. In four states no register access was ever acknowledged.
     - medium
     - The Interface requires ``rst_n`` to be released no earlier than ``reg_rst_n`` at power-up, and the bench follows it.
     - the trace runs and ``make latency``, both in four states, and ``make reset-check``
   * - C10
     - The top's IR drop is measured from its M9 straps. Fed only at bumps 40 um apart in each net, it reached 4.4% on VSS.
     - medium
     - No change to the block. The integration notes state that the chip must hold the M9 straps at the supply along their length.
     - runs/top_ir_bumps_1.rst

The release 1.1 ECO (Plan, section Release 1.1 ECO) was read against the Interface in the same way, looking for each rule that VLAN action 3 meets besides the VLAN table. The rows give the case, what the change does there, and the test that covers it. The directed run ``vlan_translate`` loads a merge entry and a two-path split with action 3 in every slice, each once without and once with the DA template enabled, and sends each input shape with input TCIs that set and clear every PCP and DEI bit. Its copies are checked by the scoreboard and again against an expectation written apart from it.

.. list-table:: Findings on the release 1.1 ECO
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A header without a recognised VLAN tag now gets one, so the output header length grows by 4 and a split copy's R-TAG and EtherType move. A rewriter that kept the 1.0 length would give 14 or 20 where 18 or 24 is due, and the descriptor's output length would disagree with the window.
     - high
     - Action 3 reaches the rewriter as action 2, whose tag insertion, byte positions and length the 1.0 rewriter already builds. The Interface gives the length of every case in its table of action 3 by release.
     - ``vlan_translate`` (lengths 14, 18, 20, 24 in, 18 and 24 out), the model tests of merge and split translate
   * - E2
     - An R-TAG ahead of a VLAN tag is recognised and hides the VLAN tag behind it. A translate that read the TCI at bytes 14 and 15 regardless would copy the R-TAG's reserved bits into PCP and DEI.
     - medium
     - The PCP is taken from the input only when the window's VLAN tag is recognised, which the path register carries from tag recognition. Otherwise the action's PCP and DEI 0 are used, as the Interface states, and the unrecognised tag's 0x8100 stays the input EtherType.
     - ``vlan_translate`` shape with the TCI placed in the hidden VLAN tag, the model tests
   * - E3
     - A copy with its DA template enable set has bytes 0 to 5 replaced at the egress link. A translate that rebuilt the window after the overlay, or moved the DA, would lose the template.
     - low
     - The tag change is made in the slice, before the top's template stage, and never touches bytes 0 to 11, so the overlay is unchanged.
     - ``vlan_translate``, whose merge entries and split paths of every slice with action 3 and the DA template enabled send copies on both links, and the ``random`` and ``tables`` runs, whose entries and paths take every action, with the DA template on half of them
   * - E4
     - A split header's sequence number goes into the R-TAG of every copy and into the descriptor. With the added tag the R-TAG moves four bytes on, and a wrong offset would leave the sequence number at bytes 16 and 17.
     - medium
     - The R-TAG follows the output tag as for action 2, and the counter pipeline is not touched, so the number and its valid bit are those of release 1.0.
     - ``vlan_translate`` (split copies of every slice), ``counters``, ``random``
   * - E5
     - Pass and not-valid entries are not rebuilt, but their entry may hold action 3. A change in the rewriter that did not depend on the role would alter their windows.
     - medium
     - The remapped action and PCP matter only on a rebuilt window, which pass and not-valid copies never take, so their windows and lengths are those of release 1.0.
     - the ``random`` and ``tables`` runs, whose entries take every role, valid or not, with every action
   * - E6
     - The ECO gates sit on the path register's outputs, which also feed the scan chain. Moving a scan input to the remapped net would change what the chain shifts.
     - medium
     - Only functional loads move to the new nets. Scan inputs, and a hold buffer whose loads are scan inputs only, stay on the flop outputs.
     - ``make check-scan-slice`` and ``make check-scan-top`` on release 1.1, and the equivalence proof of the ECO netlist
   * - E7
     - The top's ECO configuration carried a frozen table whose start was the 1.0 top's final layout. The top has no ECO in release 1.1, so its final DEF equals that start byte for byte, and the frozen check refuses it as no layout to compare.
     - medium
     - The top's configuration of release 1.1 has no frozen table and no ECO targets. The frozen table and targets stay with the slice, where the ECO is made.
     - ``make check-top-unchanged`` (DEF, netlist and SPEF equal to release 1.0's, GDS equal outside the slice, and its two bad cases)

The release 1.2 ECO (Plan, section Release 1.2 ECO) was read in the same way for each rule that the new upper grid meets besides the drop itself.

.. list-table:: Findings on the release 1.2 ECO
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - Straps of 2.0 um at a spacing of 1.0 um fill half or more of M8 and M9. A strap wider than the kit's maximum, or two straps closer than the spacing that wide metal needs, breaks the deck, and a density rule would need fill.
     - medium
     - Every strap is exactly the kit's greatest width and keeps at least the 1.0 um spacing for wide metal (2.0 um on M9). The kit's deck holds no density rule for M8 and M9, so none is added.
     - sign-off's drc and routing checks on the top of 1.2
   * - G2
     - V8 arrays over 2.0 by 2.0 um crossings hold 306 cuts each. The grid generator's default cut pitch puts V8 cuts closer than the kit's spacing, and a new V7 array would change M7, which the frozen table keeps.
     - medium
     - V8 cuts use the 0.114 um pitch of the 1.0 grid. No V7 array is added or removed: the widened M8 straps keep their centres over the 1.1 arrays.
     - sign-off's drc, and its frozen check with M1 to M7 kept
   * - G3
     - The top's supply pins are its M9 straps. A LEF that kept the 1.1 pins would send the chip's bumps to straps that no longer exist, and a bump between two straps reaches neither.
     - high
     - The new M9 straps are written as the supply pins, the old pin shapes on M8 and M9 are removed while those on M1, M2 and M6 stay, and every bump of the map lies on the centre line of a strap of its own net.
     - ``make check-bump-map`` (fails with the nets' names swapped), ``make check-handoff`` (LEF read back against the GDS)
   * - G4
     - Signal wires on M7 now run under more M8 metal, so their capacitance rises. A top timed with the 1.1 parasitics would miss the change, most of all on the clock nets that feed the slices' hold budgets.
     - medium
     - The ECO stage extracts the parasitics again and writes them with the top's views, and every timing figure of 1.2 comes from them.
     - sign-off's parasitics and slack checks, ``make flat-timing`` on release 1.2
   * - G5
     - The slices' M6 supply pins are reached through V6 from the M7 straps. A change there would move the slice's own share of the drop, which is judged inside its outline.
     - low
     - M7 and everything below it are kept, so each slice is fed as in 1.1. The slice's own sources stay at the top's M7 crossings, and its share is release 1.1's.
     - sign-off's frozen check (layers M1 to M7, V1 to V6), the slice's sign-off of release 1.1

The 1.25 GHz grade (Plan, section 1.25 GHz grade) was read against the specification and the locked limits in the same way, for each rule that a shorter ``clk`` period meets at the outlines, pins and bump map of release 1.2. F1 to F5 come from that reading, and F6 to F9 are cases met while the grade was built and timed.

.. list-table:: Findings on the 1.25 GHz grade
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - A core reset of 12 ``clk`` cycles lasts 9.6 ns at 800 ps, under the two ``reg_clk`` periods that the register port model needs. The bench's reset loop runs such resets, which can hold only one ``reg_clk`` edge.
     - high
     - The specification gives the grade a minimum of 13 cycles (Interface, section Resets). The locked bench stays as it is, and the grade's reset test applies 13-cycle resets in each phase of a register transfer, alone and together with ``reg_rst_n``. The README lists the locked bench's short reset at 800 ps as a known weakness.
     - ``make grade-reset`` on the RTL, ``make grade-reset-netlist`` on the final netlists, ``make grade-reset-bad``
   * - F2
     - A pending row of ``*``, which lets the grade list any item while it is being closed, opens the configurations of releases 1.0 to 1.2 as well.
     - medium
     - Partly fixed. The row stays one ``*``, but every configuration of releases 1.0 to 1.2 must still end SIGNOFF PASS in each clean run with no pending row of its own, and the release run states it.
     - the clean ``make signoff``
   * - F3
     - The limits held none of the compatibility. An area goal alone passes a top of 160 by 351.5 um, nothing holds the pin file, and a configuration without the bump points is fed along every M9 strap, which in releases 1.0 and 1.1 hid a drop of 2.33% at the bumps.
     - high
     - Area goals have a minimum as well as a maximum, the top's locked limits carry the 81 bump points as its IR sources, and the top of 2.0 has a frozen table against the final top of 1.2 that keeps ports, pins, pin order and outline.
     - sign-off of ``fagaras_stu_1250`` (goals, frozen, ir), ``make check-bump-map`` on 2.0
   * - F4
     - The grade's bench, mutants, coverage and early runs would take CI from about 1,100 s to about 1,700 s.
     - low
     - Mutants and coverage run once, on the RTL that ships (release 1.1's, through the two 2.0 configurations). The other five configurations run lock, design and bench. The grade's slice goes through placement, equivalence and its early check, and the grade's top through its early check.
     - ``.ci/run``, whose time is in runs/g1250_1.rst
   * - F5
     - The outlines are fixed, and the floorplan check allows 1.5 points over 53% and 48%, about 6.7% more cell area in the slice and 4.4% in the top. A synthesis that gains timing by upsizing, by 23% as seen on a kit block at 800 ps, would bring the slice to 58%.
     - medium
     - The plan gives that area budget. Timing is gained first with SLVT cells, which keep the footprint, and then by sizing within the budget. The cell ceilings stay at twice the estimates.
     - ``make check-floorplan`` and ``make check-floorplan-top`` on 2.0 (slice at 53.0% at floorplan)
   * - F6
     - An SLVT cell chosen for setup at SS is faster still at FF, so a short path through it can lose hold, and flat timing reads hold inside a block a few ps worse than the block alone.
     - medium
     - Hold is repaired at FF with the flow's margins of 6 ps in the slice and 10 ps in the top, which cover the flat reading. The SLVT share stays small (0.61% of the slice's cells and 0.16% of the top's in the working build).
     - sign-off's hold checks at FF in both modes, ``make flat-timing``, ``make check-slvt``
   * - F7
     - The counter file's read-modify-write takes one cycle with forwarding in S5. The 1.1 layout timed at 800 ps missed on its write path, from the S5 header register through the increment to the write data, by 49.5 ps. A restructured pipeline would need its forwarding proved again.
     - high
     - No RTL change. The 1.1 RTL synthesized at 800 ps and repaired by the flow closes the path, at +36.5 ps after routing, so the pipeline and its forwarding stay as proved.
     - sign-off's setup checks of the slice at SS, the ``counters`` run, equivalence of the placed netlist with the RTL in CI
   * - F8
     - The register port crossings were thought to need new rules at the new clock ratio.
     - none
     - The ratio is 6.25, above the two ``clk`` edges per ``reg_clk`` period that the register port model assumes. The crossing paths stay bounded to one ``clk`` period, which the constraints take from the grade, now 800 ps.
     - sign-off's timing and crossings checks of the top, the ``register_reset`` and ``core_reset`` runs, ``make grade-reset``
   * - F9
     - The multicycle of 11 ``clk`` cycles on the paths from ``scan_in`` and to ``scan_out`` in the ``func`` mode is 8.8 ns at 800 ps, no longer 9.8 ns.
     - none
     - Scan shift stays at 100 MHz in the ``shift`` mode, which times these paths at 10 ns without an exception, and 8.8 ns is still within the shift period in which they are used.
     - sign-off's timing in the ``shift`` mode, ``make check-scan-slice`` and ``make check-scan-top`` on 2.0

The spare cells of release 2.1 (Plan, section Spare cells (release 2.1)) were read against the requirements and the rest of the plan once, for the three kinds of failure together. H1 to H4 come from that reading, and H5 to H7 are cases met while the spares were placed and checked.

.. list-table:: Findings on the spare cells of release 2.1
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - Two spare flip-flops in each of the slice's clusters with their clock pins tied low are 36 registers that no clock reaches. The timer reports each as an unclocked register pin, and the sign-off command's constrained check and CI's early checks fail at both levels.
     - high
     - Each spare flip-flop's clock pin is put on the ungated ``clk`` before the tree is built, so the tree balances it. Its data input is tied and its ``SE`` is on ``scan_en``. The flip-flops are fixed but not dont_touch, since a dont_touch flip-flop stops the tree builder.
     - sign-off of ``stu_slice_1250_spares`` and ``fagaras_stu_1250_spares`` (clocks, constrained), CI's early checks, ``make check-spares`` (clock rule, and its bad copy with a clock pin tied low)
   * - H2
     - A fix on the counter stage moves one NAND2 onto a spare 25 um away. At SS an LVT ``NAND2x1`` takes about 28 ps against 24 ps in SLVT, and the wire adds about 4.3 fF to the spare and to the stage that drives it, so the fix costs 30 to 40 ps on a path that closed with about 30 ps.
     - medium
     - Clusters within 12 um of the slice's south and north core edges and of its counter file, and of the top's south edge, hold SLVT gates, which have the LVT footprint. The SLVT share counts them.
     - ``make check-spares`` (SLVT rule, and its bad copy with an SLVT cluster turned LVT), ``make check-slvt``
   * - H3
     - With every top cluster in the south band, which ends at y = 58.4 um, a tie cell in the north strip is at least 273 um from a cluster and a repeater in the row channel at least 131 um, against the rule of 25 um.
     - high
     - Clusters also stand in the centre channel (9), across the row channel (6) and along the north strip (4). They add about 0.4 point of the top's 1.0 point of spare utilization.
     - ``make check-spares`` on the 2.1 top (largest distance 21.5 um)
   * - H4
     - An ECO adds a register on a control bit with a spare flip-flop and leaves it unstitched, so the block no longer has full scan and the chain check of the layout fails or must be loosened.
     - medium
     - The spare flip-flops are stitched into the chains in the base layout with their data inputs tied. An ECO that uses one moves only its data input and loads its output, so the chains stay as they are.
     - ``make check-scan-slice`` and ``make check-scan-top`` on 2.1, ``make check-spares`` (scan rule)
   * - H5
     - The top's channels and north strip are soft placement blockages, which keep global placement out of them. Insertion that treats every blockage as taken finds no rows for a cluster in the centre channel and stops.
     - low
     - In the top, soft blockages are open to clusters. In the slice they stay closed, since there they keep the SRAM pin faces free for the router.
     - the place stage of both levels, ``make check-spares`` (distance)
   * - H6
     - A cluster in the middle of the 2.16 um strip under the template tables, which is packed with the skid and select logic of the ingress link's west bytes, left those bytes' select paths to the dispatch registers at -87.8 ps at placement, against +63.7 ps in release 2.0.
     - medium
     - A cluster stands in that strip only at its two ends, at the die's west edge and east of the tables. At placement the worst register path of the top is then +7.8 ps and the select paths +20.3 ps, and all close after the tree and repair.
     - runs/spares_1.rst, sign-off of ``fagaras_stu_1250_spares``
   * - H7
     - A cluster 12.04 um from the slice's north edge was judged by the insertion from its planned centre and by the check from the centre of its placed cells, which differ by up to a site after each row snaps the cluster to its own sites. A cluster nearer the bound could come out SLVT by one and LVT by the other.
     - low
     - The insertion takes the flavor from the centre of the placed cells' bounding box, as the check does.
     - ``make check-spares`` (SLVT rule)

The metal-only ECO of release 2.2 (Plan, section Metal-only ECO (release 2.2)) was read against the requirements and the rest of the plan once, for the three kinds of failure together. J1 to J5 come from that reading, and J6 to J9 are cases met while the ECO was made.

.. list-table:: Findings on the metal-only ECO of release 2.2
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - J1
     - The bench holds the 2.1 merge rule outside its model: the action-3 run sends headers without an R-TAG to two merge entries in each slice and checks role 2, the compound handle and an 18-byte rebuilt window, and the slice-alone bench rebuilds every merge header in its own translation. On 2.2 the first gives 64 wrong copies and the second fails its random runs, so bench, coverage and mutants fail at both levels.
     - high
     - The bench patch changes those expected copies and that translation as well as the model, and removes or loosens nothing else.
     - the bench, coverage and mutant checks of both 2.2 configurations; the changed cases fail on the 2.1 RTL
   * - J2
     - A frozen table on the 2.2 top starting at the 2.1 final top, whose DEF 2.2 keeps byte for byte, is refused by the frozen check as no layout to compare (finding E7).
     - high
     - The 2.2 top has no frozen table and no ECO goals. ``make check-top-unchanged RELEASE=2.2`` holds it to 2.1.
     - sign-off of ``fagaras_stu_1250_eco3``, ``make check-top-unchanged RELEASE=2.2``
   * - J3
     - Destroying the changed nets' wires and running the detailed router on the routed slice also moves neighbouring wires and clock trunks, and can stop on untouched nets. Flat hold at ``u_slice1/pass_da_index[5]`` has 0.0 ps of budget margin at SS, so a moved wire there fails the slice budget, and a bound on rerouted nets from the patch alone is exceeded.
     - high
     - The changed nets are routed alone in a scratch design in which every other net is special, and spliced back. A DEF comparison shows that no other net moved, and a spare buffer within 25 um of the ``pass_*`` outputs stays the metal-only hold fix.
     - ``make check-eco-wires``, sign-off's frozen check (``nets_rerouted``), ``make flat-timing RELEASE=2.2``
   * - J4
     - The 1.25 GHz top bench has eleven runs and the design check allows twelve, so two new directed runs fail the landing's ``--only lock,design,bench``.
     - medium
     - One directed run, ``untagged_merge``, holds every 2.2 case.
     - the design check of both 2.2 configurations in CI
   * - J5
     - The two shipping grades no longer have one function: a header without an R-TAG on a merge entry leaves 1.2 as a merge copy and 2.2 unchanged with role 3 and ``INFO`` bit 8 set, while the plan and the integration notes said a chip takes either grade with no change but clock and reset.
     - medium
     - Interface, Integration and the README give each grade's rule and ``INFO`` map. CI runs the bench on both RTLs, and coverage and mutants on the 2.2 RTL.
     - Interface, sections Merge entries by release and Register port; CI
   * - J6
     - Gating the valid bit after S5 puts three spare gates (110 ps) where an inverter was, on the path from S5 to the walker's clock gates, which had 43.6 ps: -12.8 ps after routing.
     - high
     - The valid bit is cleared on its way into S5, where the entry read has 395 ps to spare, and nothing after S5 changes. The RTL patch is written the same way, so the ECO netlist equals it register for register.
     - runs/eco3_1.rst, sign-off's timing of ``stu_slice_1250_eco3``
   * - J7
     - The redundancy tag of S4 arrives 836.8 ps after the edge. Through four gates and a wire to a status flop beside the register target it missed by 32.3 ps, and through three gates into the valid bit it kept 17.0 ps.
     - high
     - The status flop is the spare beside the translate stage, and the tag enters the last gate alone on both paths (an ``OAI22`` and an ``AO22``). The worst path of the slice is then not through a spare.
     - runs/eco3_1.rst, sign-off's timing of ``stu_slice_1250_eco3``, ``make flat-timing RELEASE=2.2``
   * - J8
     - A procedure added to the router's hook file changes the inputs of every layout stage of releases 1.0 to 2.1, which then build again, and a clean run would compare rebuilt layouts that the ECO had no reason to touch.
     - medium
     - The ECO's own router check has a hook file of its own, which only the ECO stage hashes.
     - the byte-for-byte rebuild of 1.0 to 2.1 in the clean run
   * - J9
     - The router's incremental DEF read keeps no wiring, and a database read from the whole DEF lists the supply pins first, so the ECO slice's abstract differs from 2.1's by order and the byte comparison that release 1.1 used stops the top.
     - low
     - The routed nets go back by a full DEF read, dont_touch is set again on the free spares, and the abstracts are compared pin by pin, with a bad case.
     - ``make eco3-top``, ``make check-spares RELEASE=2.2``, ``make check-handoff RELEASE=2.2``

The register access mend of releases 1.3 and 2.3 (Plan, section Resets) was read against the Interface once, for each case in which a core reset meets a register access. K1 to K4 are the cases that release 1.2 and 2.2 got wrong, and K5 to K7 are cases met while the mend was made and checked.

.. list-table:: Findings on a register access that meets a core reset
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - A counter write is performed and acknowledged, and ``rst_n`` falls 5 ns after ``reg_ack`` while ``reg_req`` is still high. The reset clears ``busy`` and ``ack`` of the core, which accepts the held request again and rewinds the counter, so a split stream repeats the numbers that its copies already carried (67 repeated numbers over 60 reset positions in release 2.2).
     - high
     - The core keeps ``ack`` through the reset and loads ``busy`` with ``ack`` and ``request``, so an answered access is not taken again.
     - ``make counter-reset``, ``counter-reset-bad`` on both grades; the register port model
   * - K2
     - The slice performs the write and ``rst_n`` falls before the answer reaches the core. A header in the first cycle after the reset takes the written value, and the repeated write sets the counter back to it, so the next header takes it again.
     - high
     - The answer registers of every target and of the near slices have no reset. An answer takes at most four ``clk`` cycles and the reset at least 12, so every access performed before the reset is answered within it, and only one that the reset stopped before its table is sent again.
     - ``make counter-reset`` (headers from the first cycle after the reset); the register port model
   * - K3
     - An access abandoned by ``reg_rst_n`` while a core reset is in progress is performed before and after that core reset.
     - high
     - As K1 and K2. The core keeps an access only while its request is high.
     - ``make counter-reset`` (``reg_rst_n`` inside the core reset)
   * - K4
     - A write that clears ``INFO`` bit 8 is performed a second time after the reset, and loses an event that a header set in between. A table read runs twice.
     - medium
     - As K1 and K2. Interface, section Resets, states the outcome once. A repeated clear of bit 8 reaches the slice four or five ``clk`` cycles after the core leaves reset, before the first header taken after the reset is looked up, so no port or read can show it.
     - the register port model (every access performed once); ``make grade-reset`` checks the rules around a clear and a table read performed twice
   * - K5
     - With ``busy`` loaded from ``ack`` alone during the reset, an answered access whose request fell in the last cycle of the reset left ``busy`` set with ``ack`` clear, and every later access waited for ever.
     - high
     - ``busy`` is loaded with ``ack`` and ``request``.
     - ``make grade-reset`` (40 errors before the fix), ``grade-reset-bad``
   * - K6
     - A register side reset abandons an access that its target performs in the cycle the core reset takes effect. ``busy`` falls, and the late answer raises ``ack`` for one cycle. With fewer than four ``clk`` edges in a ``reg_clk`` period, the register side starts its next request on the low ``busy`` and takes that pulse as its acknowledge. The shipped clocks give 5.6 and 6.25 edges, the Interface's minimum two.
     - medium
     - While the reset lasts, ``ack`` keeps or takes an answer only while the request is high.
     - the register port model at two ``clk`` edges a period, and its variant without the fix
   * - K7
     - The register port model left out the content of an access, so a second perform with the same staged data passed as harmless.
     - medium
     - The model counts the performs of each request and fails on a second one.
     - ``make model``
