Interface
=========

FAGARAS-STU takes one header per clock from the parser on the ingress link, translates it for 802.1CB stream splitting and merging, and sends one or more copies to the queue manager on two egress links. A 32-bit register port on its own clock loads the tables. This document gives everything that can be seen at the ports and registers. It is the reference for the testbench and the reference model.

Two grades ship: release 1.3 at 1.125 GHz and release 2.3 at 1.25 GHz. This document gives the function of release 1.3. Release 2.3 differs only in a header without an R-TAG that meets a valid merge entry, and in ``INFO`` bit 8 of each slice (see Merge entries by release). Release 1.0 differs from 1.3 in VLAN action 3, which it handles as keep (see Translation), and every release before 1.3 and 2.3 in a register access that meets a core reset (see Resets).

Clocks and ports
----------------

``clk`` runs at 1.125 GHz (888.9 ps). ``reg_clk`` runs at 200 MHz and is asynchronous to ``clk``. Every link signal is sampled on the rising edge of ``clk`` and every register port signal on the rising edge of ``reg_clk``.

.. list-table:: Top ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ingress_valid``
     - in
     - 1
     - clk
     - a header is offered
   * - ``ingress_ready``
     - out
     - 1
     - clk
     - the block takes the header at this edge
   * - ``ingress_data``
     - in
     - 256
     - clk
     - window and descriptor
   * - ``egress_a_valid``, ``egress_b_valid``
     - out
     - 1
     - clk
     - a copy is offered on link A or B
   * - ``egress_a_ready``, ``egress_b_ready``
     - in
     - 1
     - clk
     - the queue manager takes the copy at this edge
   * - ``egress_a_data``, ``egress_b_data``
     - out
     - 256
     - clk
     - rewritten window and output descriptor
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - access request, held until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - target and register
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - access complete
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - makes every clock gate transparent, low in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

A link transfer takes place at a rising edge of ``clk`` where valid and ready are both high. Once valid is high, the sender holds valid and data unchanged until the transfer. The block keeps this rule on both egress links. The parser may raise ``ingress_valid`` whatever ``ingress_ready`` is, and the block never makes ``ingress_ready`` depend on ``ingress_valid`` in the same cycle.

Link word
---------

A link word is 256 bits. The window holds the first 24 bytes of the frame as they are on the wire, and the descriptor holds the frame's metadata.

.. list-table:: Link word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[255:64]``
     - window, byte 0 (first DA byte) in ``[255:248]`` and byte k in ``[255-8k:248-8k]``
   * - ``[63:0]``
     - descriptor

.. list-table:: Input descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - ``[10:0]``
     - stream handle
   * - ``[15:11]``
     - egress port chosen by the forwarding lookup
   * - ``[49:16]``
     - ignored
   * - ``[63:50]``
     - frame metadata, copied unchanged to every copy

.. list-table:: Output descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - ``[10:0]``
     - stream handle of the copy
   * - ``[15:11]``
     - egress port of the copy
   * - ``[20:16]``
     - input header length in bytes
   * - ``[25:21]``
     - output header length in bytes
   * - ``[41:26]``
     - sequence number, zero when bit 42 is clear
   * - ``[42]``
     - sequence number valid
   * - ``[44:43]``
     - role applied: 0 pass, 1 split, 2 merge, 3 pass because the entry is not valid (in the 1.25 GHz grade, also a merge entry met without an R-TAG)
   * - ``[48:45]``
     - copy index within the split list, 0 for other roles
   * - ``[49]``
     - last copy of its header
   * - ``[63:50]``
     - input descriptor ``[63:50]``

Tags and header length
----------------------

The header is the frame from its first byte through the EtherType of the payload. Tags are recognised from the window alone.

* A VLAN tag is present when bytes 12 and 13 hold 0x8100. Bytes 14 and 15 are its TCI (PCP in bits 15 to 13, DEI in bit 12, VID in bits 11 to 0).
* An R-TAG is present when the two bytes after the SA, or after the VLAN tag when there is one, hold 0xF1C1. It is six bytes long: the EtherType 0xF1C1, 16 reserved bits and the 16-bit sequence number. An R-TAG ahead of a VLAN tag is recognised, and the VLAN tag behind it is then not.
* The EtherType follows the last recognised tag.

The input header length is 14, plus 4 with a VLAN tag, plus 6 with an R-TAG, so it is 14, 18, 20 or 24 bytes. Multi-byte fields are big-endian, with the first byte on the wire in the higher bits.

Tables
------

Each slice holds three tables and the top holds two. A handle's bits ``[1:0]`` select the slice. Inside the slice, bit 2 selects the entry bank and bits ``[10:3]`` the row.

.. list-table:: Stream entry, 64 bits, one per handle
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63]``
     - valid
   * - ``[62:61]``
     - role: 0 pass, 1 split, 2 merge, 3 reserved (handled as not valid)
   * - ``[60:50]``
     - compound handle, for merge
   * - ``[49:38]``
     - VID, for merge
   * - ``[37:35]``
     - PCP, for merge
   * - ``[34:33]``
     - VLAN action, for merge: 0 keep, 1 strip, 2 set, 3 translate
   * - ``[32]``
     - DA template enable, for merge
   * - ``[31:24]``
     - DA template index, for merge
   * - ``[23:15]``
     - list head, a path index, for split
   * - ``[14:11]``
     - list length, 0 to 15, for split
   * - ``[10:0]``
     - reserved, written as zero and ignored

.. list-table:: Path, 64 bits, two per 128-bit word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:53]``
     - member handle
   * - ``[52:48]``
     - egress port
   * - ``[47:36]``
     - VID
   * - ``[35:33]``
     - PCP
   * - ``[32:31]``
     - VLAN action: 0 keep, 1 strip, 2 set, 3 translate
   * - ``[30]``
     - DA template enable
   * - ``[29:22]``
     - DA template index
   * - ``[21:0]``
     - reserved, written as zero and ignored

Path index p lies in word ``p[8:1]`` of the path table, in bits ``[63:0]`` when ``p[0]`` is 0 and in bits ``[127:64]`` when it is 1. A split list of head h and length n holds the paths h, h+1 up to h+n-1, counted modulo 512.

Each handle owns one 16-bit sequence counter. The counter file of a slice holds four counters a word. The word address is handle bits ``[10:4]`` and the lane is handle bits ``[3:2]``, in bits ``[16l+15:16l]`` of the word for lane l.

A DA template is a 64-bit word whose bits ``[47:0]`` hold the destination address, DA byte 0 in bits ``[47:40]``. Bits ``[63:48]`` are ignored by the overlay, and read back as written. Link A and link B have a table of 256 templates each.

Translation
-----------

Each header is looked up in its slice by its handle, and gives copies by its entry's role.

.. list-table:: Roles
   :header-rows: 1

   * - Entry
     - Copies
     - Window
     - Handle
     - Port
     - Sequence number
     - DA template
   * - not valid, or role 3
     - one
     - unchanged
     - input
     - input
     - input R-TAG's, if any
     - none
   * - pass
     - one
     - unchanged
     - input
     - input
     - input R-TAG's, if any
     - none
   * - merge (in the 1.25 GHz grade, only with an R-TAG)
     - one
     - rebuilt, R-TAG removed, VLAN by the entry
     - entry's compound handle
     - input
     - input R-TAG's, if any
     - entry's
   * - split, length n from 1 to 15
     - n, in path order
     - rebuilt, R-TAG inserted, VLAN by the path
     - path's member handle
     - path's
     - the counter's value
     - path's
   * - split, length 0
     - none
     -
     -
     -
     -
     -

A split header reads its handle's counter, takes the value as the sequence number of all its copies and leaves the value plus one (modulo 65536) in the counter. A split header of length 0 is discarded and leaves its counter unchanged. No other role reads or changes a counter. Where the table says "input R-TAG's, if any", the sequence number valid bit is set only when the input window has an R-TAG.

A rebuilt window holds, in this order, DA and SA (bytes 0 to 11 of the input), the output VLAN tag if any, the R-TAG of a split copy, and the input EtherType. Every later byte of the window is zero. The output VLAN tag follows the VLAN action.

.. list-table:: VLAN actions on a rebuilt window
   :header-rows: 1

   * - Action
     - Output VLAN tag
   * - keep (0)
     - the input tag if there is one, else none
   * - strip (1)
     - none
   * - set (2)
     - 0x8100 with the action's PCP and VID, and the input tag's DEI (0 without an input tag)
   * - translate (3)
     - 0x8100 with the input tag's PCP and DEI and the action's VID; without an input tag, the action's PCP and VID and DEI 0

"The input tag" is a recognised input VLAN tag. Behind a recognised R-TAG a VLAN tag is not recognised, so such a header is rebuilt as one without an input tag.

A split copy's R-TAG is 0xF1C1, 16 zero bits and the sequence number. It replaces any R-TAG of the input. The output header length is 14, plus 4 with an output VLAN tag, plus 6 with an R-TAG. An unchanged window keeps its input header length.

Release 1.0 handles action 3 as keep. The two releases differ only on a rebuilt window whose action is 3, that is a merge entry or a split path with action 3. Pass and not-valid entries, the other actions, the DA template and the sequence number are the same in both.

.. list-table:: Action 3 on a rebuilt window, by release
   :header-rows: 1

   * - Copy
     - Input window
     - Release 1.0: output tag, header length
     - Release 1.1: output tag, header length
   * - merge
     - VLAN tag, no R-TAG (18 bytes)
     - input tag, 18
     - input PCP and DEI, action's VID, 18
   * - merge
     - VLAN tag and R-TAG (24 bytes)
     - input tag, 18
     - input PCP and DEI, action's VID, 18
   * - merge
     - no VLAN tag (14 or 20 bytes)
     - none, 14
     - action's PCP and VID, DEI 0, 18
   * - merge
     - R-TAG ahead of a VLAN tag (20 bytes recognised)
     - none, 14
     - action's PCP and VID, DEI 0, 18
   * - split
     - VLAN tag, with or without R-TAG (18 or 24 bytes)
     - input tag, 24
     - input PCP and DEI, action's VID, 24
   * - split
     - no VLAN tag (14 or 20 bytes)
     - none, 20
     - action's PCP and VID, DEI 0, 24
   * - split
     - R-TAG ahead of a VLAN tag (20 bytes recognised)
     - none, 20
     - action's PCP and VID, DEI 0, 24

Bits ``[25:21]`` of the output descriptor carry the output header length that the table gives. Where release 1.1 adds a tag, the R-TAG of a split copy and the EtherType move four bytes on, as for action 2. A rebuilt window keeps no byte of an R-TAG that stands ahead of a VLAN tag, and takes the unrecognised tag's 0x8100 as the input EtherType.

Merge entries by release
------------------------

A merge entry joins the copies of a member stream, which arrive with an R-TAG. In the 1.125 GHz grade, and up to release 2.1, every header that meets a valid merge entry is rebuilt as a merge copy. Such a copy of a header without an R-TAG leaves under the compound handle with no sequence number, which the sequence recovery behind the queue manager cannot order. In the 1.25 GHz grade from release 2.2, a header without a recognised R-TAG that meets a valid merge entry is handled as for a not-valid entry: one copy, window, handle and port unchanged, role 3 in the output descriptor, sequence number valid clear and no DA template. The same header sets ``INFO`` bit 8 of its slice (see Register port). Headers with a recognised R-TAG, also one ahead of a VLAN tag, and every other role are the same in both.

.. list-table:: A header that meets a valid merge entry, by release
   :header-rows: 1

   * - Input window
     - Releases 1.1 to 2.1 and 1.3: copy, role, ``INFO`` bit 8
     - Releases 2.2 and 2.3: copy, role, ``INFO`` bit 8
   * - R-TAG (20 bytes), or VLAN tag and R-TAG (24 bytes)
     - rebuilt merge copy, 2, reads 0
     - rebuilt merge copy, 2, unchanged
   * - R-TAG ahead of a VLAN tag (20 bytes recognised)
     - rebuilt merge copy, 2, reads 0
     - rebuilt merge copy, 2, unchanged
   * - VLAN tag, no R-TAG (18 bytes)
     - rebuilt merge copy with the compound handle and the entry's DA template, 2, reads 0
     - unchanged window, input handle and port, no DA template, 3, set
   * - no tag (14 bytes)
     - rebuilt merge copy with the compound handle and the entry's DA template, 2, reads 0
     - unchanged window, input handle and port, no DA template, 3, set

The two grades that ship differ in this alone: release 1.3 (1.125 GHz) rebuilds every header that meets a merge entry and reads ``INFO`` bit 8 as 0, and release 2.3 (1.25 GHz) has the rule of the last column.

Egress ports 0 to 11 leave on link A, and 12 to 31 on link B (the bridge uses 12 to 23). A copy with its DA template enable set has window bytes 0 to 5 replaced by template ``[47:0]`` from the table of its own link at the template index.

Order and rate
--------------

Headers of one handle use one slice, so their copies leave each link in the order the headers arrived. The copies of one header leave each link in path order. No other order is kept. Copies of one header on the two links, and copies of different handles, can leave in any order.

With the egress links ready and the block idle, the first copy of a header leaves 11 cycles after its ingress transfer when the handle's bits ``[1:0]`` are 0 or 1, and 13 cycles after it when they are 2 or 3, counted from the edge of the ingress transfer to the edge of the egress transfer. With handles spread evenly over the slices and 1.5 copies a header, the block takes a header every cycle and sends up to two copies a cycle.

The block can hold ``ingress_ready`` low for any length of time when a slice's input queue is full or egress is stalled. A header waiting at the ingress for a full slice holds up the headers behind it. A stall of one egress link also stops the other once the slices' egress buffers hold copies for the stalled link.

Register port
-------------

A register access is a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all four unchanged until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high, and is zero for a write. The master then drops ``reg_req``, and the block drops ``reg_ack`` a few cycles later. The master raises ``reg_req`` again only after ``reg_ack`` has fallen. Every access is acknowledged, including one to an address that holds no register.

``reg_addr[15:12]`` selects the target, ``reg_addr[3:0]`` the register, and ``reg_addr[11:4]`` is ignored. Targets 0 to 3 are the slices and target 4 is the top. Writes to other targets are ignored, and reads from them return zero.

.. list-table:: Registers of each target
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0 to 3
     - ``STAGE0`` to ``STAGE3``
     - read and write
     - staging data for a table write, bits ``[31:0]`` to ``[127:96]``
   * - 4 to 7
     - ``RESULT0`` to ``RESULT3``
     - read, writes are ignored
     - data of the last table read, bits ``[31:0]`` to ``[127:96]``
   * - 8
     - ``COMMAND``
     - write
     - performs a table access, reads return zero
   * - 9
     - ``INFO``
     - read; in the 1.25 GHz grade, bit 8 of a slice also write one to clear
     - constants ``[3:0]`` the built ``INPUT_QUEUE_DEPTH`` (8) and ``[7:4]`` the built ``EGRESS_BUFFER_DEPTH`` (4); ``[8]`` a header without an R-TAG met a merge entry (slices of the 1.25 GHz grade, 0 in the top and in the 1.125 GHz grade)
   * - 10 to 15
     -
     -
     - reads return zero, writes are ignored

Neither reset changes a ``STAGE`` or ``RESULT`` register. Both are unknown until first written.

In the 1.25 GHz grade, ``INFO`` bit 8 of a slice is set when a header without a recognised R-TAG (with or without a VLAN tag) meets a valid merge entry in that slice, and stays set until it is cleared. The bit is set before the header's copy leaves the block, so a read of ``INFO`` whose ``reg_req`` rises after that copy's egress transfer returns it set unless a clear was performed in between. A read whose ``reg_ack`` rose before the header's ingress transfer returns the value from before the header, and a read in between may return either. A write to the slice's ``INFO`` with bit 8 set clears it, and a write with bit 8 clear leaves it as it is. A header that sets the bit in the cycle that a clearing write is performed leaves it set, so no event is lost. An event between ``reg_req`` of a clearing write and the cycle that the write is performed is cleared with the others, so the bit flags only events after the write's ``reg_ack``. The core reset clears it. Writes to ``INFO`` are acknowledged like other writes, and the other bits of ``INFO`` ignore them. The top's ``INFO`` (target 4) reads bit 8 as 0 in both grades.

.. list-table:: INFO by grade
   :header-rows: 1

   * - Bits
     - Release 1.3 (1.125 GHz), every target
     - Release 2.3 (1.25 GHz), slices
     - Release 2.3, top
   * - ``[3:0]``
     - 8, the built ``INPUT_QUEUE_DEPTH``
     - 8, the built ``INPUT_QUEUE_DEPTH``
     - 8, the built ``INPUT_QUEUE_DEPTH``
   * - ``[7:4]``
     - 4, the built ``EGRESS_BUFFER_DEPTH``
     - 4, the built ``EGRESS_BUFFER_DEPTH``
     - 4, the built ``EGRESS_BUFFER_DEPTH``
   * - ``[8]``
     - 0
     - a header without an R-TAG met a valid merge entry, write one to clear
     - 0
   * - ``[31:9]``
     - 0
     - 0
     - 0

.. list-table:: COMMAND
   :header-rows: 1

   * - Bits
     - Field
   * - ``[8:0]``
     - index
   * - ``[13:12]``
     - table
   * - ``[16]``
     - 1 for a write from the staging registers, 0 for a read into the result registers
   * - others
     - ignored

.. list-table:: Tables by target
   :header-rows: 1

   * - Target
     - Table
     - Index
     - Data
   * - slice
     - 0, stream entry
     - handle bits ``[10:2]`` (the handle shifted right by 2)
     - bits ``[63:0]``
   * - slice
     - 1, path table
     - word, ``[7:0]``
     - bits ``[127:0]``, path 2w in ``[63:0]``
   * - slice
     - 2, counter file
     - word, ``[6:0]`` (the handle shifted right by 4)
     - bits ``[63:0]``, all four lanes
   * - top
     - 0, link A templates
     - ``[7:0]``
     - bits ``[63:0]``
   * - top
     - 1, link B templates
     - ``[7:0]``
     - bits ``[63:0]``

Index bits above those listed are ignored. A 64-bit write takes ``STAGE1`` and ``STAGE0``, and a 64-bit read fills ``RESULT1`` and ``RESULT0`` and clears ``RESULT3`` and ``RESULT2``. A command for a table that does not exist (slice table 3, top tables 2 and 3) does nothing and clears the result registers. The write of ``COMMAND`` is acknowledged once the table access has been performed.

Requests that meet
------------------

.. list-table:: Outcomes where requests meet on one resource
   :header-rows: 1

   * - Case
     - Outcome
   * - header against a slice table access
     - The access stops issue in its slice, waits until every header already issued has made its last table read, is performed, and lets issue resume. Each header sees the slice's three tables as a whole, either entirely before or entirely after the access. A header transferred after ``reg_ack`` of the command rose sees the access. A header whose last copy left before ``reg_req`` of the command rose does not. For headers in between, the order is free.
   * - split increment against a counter write
     - As above, with the counter file as one of the three tables. The write replaces all four lanes of its word.
   * - two handles in one counter word
     - Each split header changes only its own lane. Two headers of different handles in one word, in consecutive cycles or further apart, each take and advance their own counter.
   * - copy against a DA template access
     - The access stops new grants on its link, waits until the copies already granted have taken their template word, is performed, and lets grants resume. It completes under any load, also with the link's ready held low. Each copy sees one version of its template. A copy whose header was transferred after ``reg_ack`` of the command rose sees the access. A copy that left before ``reg_req`` rose does not. For copies in between, the order is free, per copy, so two copies of one header can see different versions.
   * - core reset against a register access
     - See Resets.
   * - register port reset against a register access
     - See Resets.

Resets
------

Both resets are active low and may assert at any time, unrelated to any clock. The clock of the domain must run during its reset. ``reg_clk`` may stop outside a register port reset. ``clk`` must run at least twice as fast as ``reg_clk``.

At power-up both resets must be asserted, and ``rst_n`` must be released no earlier than ``reg_rst_n``. The register side's request register powers up in an unknown state, and a core that left reset before that register was cleared could take it for an access and perform a command of unknown content.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 12 cycles of ``clk``, or 13 in the 1.25 GHz grade (800 ps), and at least two cycles of ``reg_clk``
     - every header and copy in the block, input queues, egress buffers, credits, a register command on its way to its table, ``INFO`` bit 8 of each slice (1.25 GHz grade)
     - slice tables, counters, DA templates, ``STAGE`` and ``RESULT`` registers, the answer and acknowledge of a register access
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - the register port side of an access in progress
     - everything in the ``clk`` domain

``rst_n`` reaches the core registers through a two-stage synchronizer and one distribution register, so the core logic enters reset three edges of ``clk`` after ``rst_n`` falls and leaves it three edges after ``rst_n`` rises. ``ingress_ready``, ``egress_a_valid`` and ``egress_b_valid`` fall as soon as ``rst_n`` falls and stay low until the core logic has left reset. A header can be offered in the first cycle after that and is taken. Headers and copies inside the block when the reset takes effect are lost. A split header among them may have advanced its counter, which leaves a gap in the stream's sequence numbers and never a repeat.

``reg_rst_n`` reaches the register port side through a two-stage synchronizer, so that side enters reset two edges of ``reg_clk`` after ``reg_rst_n`` falls and leaves it two edges after ``reg_rst_n`` rises. ``reg_ack`` falls as soon as ``reg_rst_n`` falls and stays low during the reset.

.. list-table:: A register access that meets a reset
   :header-rows: 1

   * - Reset
     - When
     - Outcome
   * - ``reg_rst_n``
     - any time during the access
     - The access is abandoned and never acknowledged. It is performed once or not at all, also when a core reset meets it too. The master drops ``reg_req`` by the time ``reg_rst_n`` rises. After the reset, the register side waits until the core has finished any access it had taken, then takes the next request, which may be raised in the first cycle after the reset.
   * - ``rst_n``
     - before the target has performed the access
     - The reset clears the command. The core performs the access once after it leaves reset, and then acknowledges it.
   * - ``rst_n``
     - after the target has performed the access
     - The access is not performed again. Its acknowledge completes during the reset or after it.

An access is therefore performed exactly once, and every header sees it at most once. A header transferred after the core has left reset sees a table access that was performed before the reset. For an access performed after the reset, the order against headers follows Requests that meet. In every case a table write that is acknowledged writes the data staged before its command, because the staging registers survive both resets.

The core reset clears ``INFO`` bit 8 of each slice (1.25 GHz grade). A clearing write that meets a core reset is performed once, before or after it. One performed after the reset also clears an event that a header set between the end of the reset and the write, as for any clear, so the bit flags only events after the write's ``reg_ack``.

Slice ports
-----------

The four slices are one hardened partition, ``stu_slice``. Integration sees these ports. All are on ``clk`` and each is registered inside the slice, except that the feedthroughs carry a signal between a south pin and the matching north pin through exactly one register.

.. list-table:: Slice ports
   :header-rows: 1

   * - Group
     - Edge
     - Signals
   * - header bus
     - south
     - in ``hdr_valid[1:0]``, ``hdr_data[255:0]``, out ``hdr_credit[1:0]``
   * - own copies
     - south
     - out ``copy_valid``, ``copy_link``, ``copy_da_enable``, ``copy_da_index[7:0]``, ``copy_data[255:0]``, in ``copy_credit``
   * - passed copies
     - south
     - out ``pass_valid``, ``pass_link``, ``pass_da_enable``, ``pass_da_index[7:0]``, ``pass_data[255:0]``, in ``pass_credit``
   * - configuration
     - south
     - in ``cfg_valid[1:0]``, ``cfg_write``, ``cfg_addr[3:0]``, ``cfg_wdata[31:0]``, out ``cfg_ack``, ``cfg_rdata[31:0]``
   * - header feedthrough
     - north
     - out ``north_hdr_valid``, ``north_hdr_data[255:0]``, in ``north_hdr_credit``
   * - copy feedthrough
     - north
     - in ``north_copy_valid``, ``north_copy_link``, ``north_copy_da_enable``, ``north_copy_da_index[7:0]``, ``north_copy_data[255:0]``, out ``north_copy_credit``
   * - configuration feedthrough
     - north
     - out ``north_cfg_valid``, ``north_cfg_write``, ``north_cfg_addr[3:0]``, ``north_cfg_wdata[31:0]``, in ``north_cfg_ack``, ``north_cfg_rdata[31:0]``
   * - clock, reset, test
     - inner side
     - in ``clk``, ``rst``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, out ``scan_out[7:0]``

``rst`` is synchronous and active high. Bit 0 of ``hdr_valid``, ``hdr_credit`` and ``cfg_valid`` belongs to the slice itself and bit 1 to the slice beyond it. The header and configuration data are shared by the two.

* ``hdr_valid[0]`` is high for one cycle for each header. The top sends a header only against a credit, and starts with ``INPUT_QUEUE_DEPTH`` credits for each slice. ``hdr_credit[0]`` is high for one cycle each time a header leaves the input queue.
* ``copy_valid`` is high for one cycle for each copy. The slice sends a copy only against a credit and starts with ``EGRESS_BUFFER_DEPTH`` credits. ``copy_credit`` is high for one cycle each time the top's egress buffer for the slice frees an entry. ``copy_link`` is 0 for link A and 1 for link B, and ``copy_data`` holds the copy before its DA overlay.
* ``cfg_valid[0]`` is high for one cycle for each register access, with ``cfg_write``, ``cfg_addr`` (the register) and ``cfg_wdata``. The slice answers with ``cfg_ack`` high for one cycle, with ``cfg_rdata`` valid in that cycle and zero in every other. One access is outstanding at a time.
* ``hdr_valid[1]``, ``cfg_valid[1]``, ``north_copy_*`` and ``pass_credit`` pass through one register to ``north_hdr_valid``, ``north_cfg_valid``, ``pass_*`` and ``north_copy_credit``. ``north_hdr_credit`` passes through one register to ``hdr_credit[1]``. ``north_cfg_ack`` and ``north_cfg_rdata`` pass through one register and are merged into ``cfg_ack`` and ``cfg_rdata``.
