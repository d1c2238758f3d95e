Plan
====

FAGARAS-STU sits between the parser and the queue manager of a 24-port bridge. Headers arrive on the ingress link and go to one of four identical slices by the low bits of their stream handle. A slice looks the handle up in its stream entry table, takes a sequence number from its counter file for a split stream, walks the path list of the split and rewrites one copy per cycle. The top merges the copies of the four slices onto the two egress links, overlays the destination address from a template table of each link, and loads all tables through the register port, which runs on its own clock. What the ports and registers show is fixed in the Interface and is not repeated here.

RTL freeze
----------

The RTL is frozen at commit 9fb3834. At freeze the slice synthesizes to 10,373 cells at ``INPUT_QUEUE_DEPTH`` 8 and the top's own logic to 16,312, and utilization at floorplan is 53.0% in the slice and 48.2% in the top (runs/signoff_pass_1.rst). After freeze, an RTL change needs a reason from a report, a review or a failing test, named in its commit. The one change since, at commit 0ac1334, makes a register access that meets a core reset be performed once (section Resets), and both grades were laid out again from it.

The planned size is corrected at freeze to about 11,000 cells a slice and about 58,000 for the whole block, against the first estimate of 22,000 a slice and 104,000 in all. Every unit and macro is at full size and ``INPUT_QUEUE_DEPTH`` is at the top of its range, so the difference is the estimate's and nothing is added to close it. The specification's limits hold the slice to at most 22,000 cells and both outlines to their area at freeze (10,239 um² for the slice and 56,251 um² for the top). The top's figure of 16,312 cells came from a synthesis without the slice's timing view. Synthesized after the finished slice, as the build now always does, the top's own logic takes 15,934 cells and the whole block 57,388 (runs/clean_signoff_2.rst).

Levels
------

The block has two levels. ``stu_slice`` is a hardened partition placed four times, as ``u_slice0`` to ``u_slice3``, and slice k takes the handles that select k (Interface, section Tables). ``fagaras_stu`` is the top. Slices 0 and 2 form the west column and slices 1 and 3 the east column. Slices 0 and 1 are the near slices, beside the top's logic at the south. Slices 2 and 3 are the far slices, and their buses pass through the near slice of their column. The top instantiates ``stu_slice`` with no parameter override, so one netlist, one abstract and one set of port budgets serve all four placements.

.. list-table:: Sizing parameters (package ``stu_pkg``)
   :header-rows: 1

   * - Parameter
     - Value
     - Sets
   * - ``INPUT_QUEUE_DEPTH``
     - 8 as built, and 2 to 8 accepted
     - entries of each slice input queue, and the header credits that the top holds for each slice
   * - ``EGRESS_BUFFER_DEPTH``
     - 4
     - entries of each egress buffer in the top, and the copy credits of each slice
   * - ``WALK_QUEUE_DEPTH``
     - 3
     - entries of each walk queue, and the issue limit of each slice

Macros
------

The block holds 18 SRAM macros of the kit. Each macro is reached through a wrapper module, which instantiates it as ``u_macro`` and is the only place that names it.

.. list-table:: Macros
   :header-rows: 1

   * - Role
     - Macro
     - Wrapper and instance
     - Per slice
     - Top
     - Total
   * - stream entry table, banks 0 and 1
     - ``fakeram_256x64``
     - ``stu_ram_256x64``, ``u_translate.g_bank[b].u_entries``
     - 2
     -
     - 8
   * - path table
     - ``fakeram_256x128``
     - ``stu_ram_256x128``, ``u_walker.u_paths``
     - 1
     -
     - 4
   * - sequence counter file, one read and one write port
     - ``fakeregfile_128x64``
     - ``stu_counter_file``, ``u_translate.u_counters``
     - 1
     -
     - 4
   * - DA templates, link A and link B
     - ``fakeram_256x64``
     - ``stu_ram_256x64``, ``u_link_a.u_template`` and ``u_link_b.u_template``
     -
     - 2
     - 2
   * - all
     -
     -
     - 4
     - 2
     - 18

The kit has only typical Liberty for these macros, so the timing, power and IR figures that involve them are estimates and are marked as such.

The project keeps its own behavioural models of the three macros in ``models/``. The RAM models of the kit OR a write into the stored word, and its model of ``fakeregfile_128x64`` has other ports than the LEF and Liberty of the macro. In the project models a write replaces the word, or for the register file the bits selected by the write mask. A RAM output is unknown after a cycle without chip enable, so each reader registers the word in the cycle after its read.

The read and write ports of the register file share ``clk``. A read of the word that is written at the same edge returns an unknown word in the model, and the design does not depend on that read, because forwarding supplies the word for that edge (section Counter pipeline).

Units
-----

.. list-table:: Slice units
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Content
     - Cycle
   * - input queue
     - ``stu_input_queue``
     - ``u_queue``
     - ``INPUT_QUEUE_DEPTH`` headers, a clock gate on each entry, a header credit for each issue
     - 3
   * - translation
     - ``stu_translate``
     - ``u_translate``
     - issue, entry banks, counter file with forwarding, stages S4 and S5, tag recognition
     - 4, 5
   * - walker
     - ``stu_walker``
     - ``u_walker``
     - walk queue, copy credits, path table, stage S6 and the path register S7
     - 6, 7
   * - rewriter
     - ``stu_rewriter``
     - ``u_rewriter``
     - rebuilt window, tags, output descriptor, copy output register S8
     - 7, 8
   * - configuration target
     - ``stu_slice_config``
     - ``u_config``
     - ``STAGE``, ``RESULT``, ``COMMAND`` and ``INFO``, hold of issue, table access
     -
   * - stations
     - ``stu_station``
     - ``u_header_station``, ``u_copy_station``, ``u_config_station``
     - one register on each forward feedthrough
     -
   * - return registers
     - ``stu_slice``
     -
     - one register each on ``hdr_credit[1]``, ``north_copy_credit`` and the configuration answer of the far slice
     -

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Content
     - Cycle
   * - reset control
     - ``stu_reset_control``
     - ``u_reset_control``
     - reset synchronizers, distribution registers, port gates
     -
   * - ingress
     - ``stu_ingress``
     - ``u_ingress``
     - two-entry skid buffer with a registered ready
     - 1
   * - dispatch
     - ``stu_dispatch``
     - ``u_dispatch``
     - header credit counters, one column register for each column
     - 2
   * - egress buffers
     - ``stu_egress_buffer``
     - ``g_buffer[s].u_buffer``
     - ``EGRESS_BUFFER_DEPTH`` copies for each slice, a copy credit for each grant
     - 9
   * - egress links
     - ``stu_egress_link``
     - ``u_link_a``, ``u_link_b``
     - round-robin arbiter, template stage G with the DA table, overlay, output buffer of three entries
     - 9 to 11
   * - register port
     - ``stu_register_port``
     - ``u_register_port``
     - ``reg_clk`` side of the handshake
     -
   * - configuration master
     - ``stu_config_master``
     - ``u_config_master``
     - ``clk`` side of the handshake, target decode, configuration buses to the slices
     -
   * - top target
     - ``stu_top_config``
     - ``u_top_config``
     - ``STAGE``, ``RESULT``, ``COMMAND`` and ``INFO`` of the top, DA table access
     -

Pipeline
--------

Cycles are counted from the ingress transfer. Edge k ends cycle k, the transfer takes place at edge 0, and a register loaded at edge k holds its stage in cycle k+1. The table follows the first copy of a header through slice 0 or 1. For slices 2 and 3 the header station adds a cycle from the input queue on, and the copy station a second one from the egress buffer on.

.. list-table:: Pipeline
   :header-rows: 1

   * - Cycle
     - Stage
     - Unit
     - Where
   * - 0
     - ``ingress_valid`` and ``ingress_data`` at the pins
     -
     - top, south edge
   * - 1
     - skid buffer head, credit check and choice of column
     - ``u_ingress``, ``u_dispatch``
     - top band
   * - 2
     - column register, driving ``hdr_valid`` and ``hdr_data``
     - ``u_dispatch``
     - top band, below the column
   * - (+1)
     - header station, for slices 2 and 3
     - ``u_header_station`` of the near slice
     - near slice, south edge
   * - 3
     - input queue, issue at the end of the cycle
     - ``u_queue``, ``u_translate``
     - slice
   * - 4
     - S4, entry and counter words at the macro outputs, tag recognition
     - ``u_translate``
     - slice
   * - 5
     - S5, role decode, counter forwarding and increment, counter write and first launch at the end of the cycle
     - ``u_translate``, ``u_walker``
     - slice
   * - 6
     - S6, path word at the macro output
     - ``u_walker``
     - slice
   * - 7
     - S7, path register and rewriter logic
     - ``u_walker``, ``u_rewriter``
     - slice
   * - 8
     - S8, copy output register, driving ``copy_*``
     - ``u_rewriter``
     - slice, south edge
   * - (+1)
     - copy station for slices 2 and 3, driving ``pass_*``
     - ``u_copy_station`` of the near slice
     - near slice, south edge
   * - 9
     - egress buffer head, arbitration of the link
     - ``g_buffer[s].u_buffer``, ``u_link_a``, ``u_link_b``
     - top band, below the column
   * - 10
     - template stage G, template word at the macro output, DA overlay
     - ``u_link_a``, ``u_link_b``
     - top band
   * - 11
     - egress register, driving ``egress_a_*`` or ``egress_b_*``
     - ``u_link_a``, ``u_link_b``
     - top, south edge

The walk queue is bypassed when it is empty, and no other stage can be skipped. With the egress links ready and the block idle, each stage therefore holds the first copy for one cycle. The copy is in the egress register in cycle 11 and is transferred at edge 11 for slices 0 and 1, and at edge 13 for slices 2 and 3, which is the count given in Interface, section Order and rate. Against the specification's limit of 15 cycles this leaves a margin of 4 cycles for the near slices and 2 for the far ones.

Flow control
------------

The header and copy buses move at most one item a cycle, each only against a credit, and no stage between a credit check and the buffer that the credit stands for can stall. A station or return register delays a credit by one cycle, as it delays the data. The configuration buses carry one access at a time and need no credit.

.. list-table:: Credit loops
   :header-rows: 1

   * - Loop
     - Counter
     - Start value
     - Taken
     - Returned
   * - header credit
     - ``u_dispatch``, one for each slice
     - ``INPUT_QUEUE_DEPTH``
     - when a header enters the column register
     - ``hdr_credit[0]`` of the near slice for itself, ``hdr_credit[1]`` for the far slice
   * - copy credit
     - ``u_walker`` of each slice
     - ``EGRESS_BUFFER_DEPTH``
     - at each launch
     - ``copy_credit`` for a near slice, ``pass_credit`` through ``north_copy_credit`` for a far slice

Input queues
~~~~~~~~~~~~

A header credit is taken at edge 1, when the header enters the column register. The header is written into the input queue at edge 2 and can issue at edge 3, which also loads the credit register of the queue. The dispatcher counts the credit at edge 4 and can send a header against it at edge 5. The round trip is therefore 4 cycles for a near slice, and 6 for a far slice, whose credit passes the header station and the return register.

With handles spread evenly, each slice receives one header every four cycles. D credits with a round trip of R cycles carry D/R headers a cycle, so the rate needs D to be at least R/4, which is one credit for a near slice and two for a far one. The smallest accepted depth of 2 holds the full rate while issue goes on. A header that waits for a full slice holds up the headers behind it, so the depth also sets how long a slice can stop issue, for long split lists or a table access, before the ingress stops. While issue is stopped the queue fills at one header every four cycles, so a depth of D covers a stop of up to about 4D cycles, 16 at the planned depth.

Walk queue
~~~~~~~~~~

The walk queue holds up to ``WALK_QUEUE_DEPTH`` decoded headers, each with its sequence number. The walker works on the queue head, or directly on the header in S5 when the queue is empty, so a single-copy header launches at the end of cycle 5. It launches at most one copy a cycle, and only against a copy credit, so S6 to S8 never stall. A split header with an empty list leaves the walker without a launch and without taking a credit.

A header issues at the end of cycle 3 when the input queue holds one, no configuration access holds issue, and the headers in S4, in S5 and in the walk queue together number fewer than three. S4 and S5 never stall, so the rule keeps a walk queue entry free for each header that issues. With single-copy headers back to back, S4 and S5 hold one header each and the walk queue stays empty through the bypass. The count is then two and a header issues every cycle. A limit of two would halve that rate, which is why the walk queue has three entries.

Egress buffers
~~~~~~~~~~~~~~

A copy credit is taken at the launch edge, which is edge 5 for the first copy. The copy reaches the egress buffer at edge 8 and can be granted at edge 9, which also loads the credit register of the buffer. The walker counts the credit at edge 10 and can launch against it at edge 11. The round trip is therefore 6 cycles for a near slice, and 8 for a far slice, whose copy and credit pass the copy station and the return register.

Four credits carry 4/6 = 0.67 copies a cycle from a near slice and 4/8 = 0.5 from a far one. Under the workload a slice sends 1.5 copies for each of its headers, one header every four cycles, which is 0.375 copies a cycle. The depth of 4 holds that rate in each slice with 0.125 copies a cycle to spare in the far ones. The four slices together send 1.5 copies a cycle, which is 0.75 copies a cycle on each link when the egress ports are spread evenly over the two links. Each link grants at most one copy a cycle, so it runs at three quarters of its capacity.

Egress output buffer
~~~~~~~~~~~~~~~~~~~~

The output buffer of each link holds three copies: the egress register, which drives ``egress_x_data`` and, through the reset gate, ``egress_x_valid`` (x is a or b), and two skid entries behind it. In cycle 9 the arbiter of the link picks a buffer head by round robin among those for its link. It grants when the occupancy of the output buffer plus a copy in G is below three and no template access is pending on the link. The count comes from registers only, and ``egress_x_ready`` reaches only the pop of the egress register and the registered state, because it arrives late in the cycle (section Budgets).

A copy granted at edge t is in G in cycle t+1 and enters the output buffer at edge t+1. The count at the grant includes the egress register, which may empty at edge t, and a copy in G, which arrives at edge t, so the granted copy needs a third entry. With ready high, one copy leaves at each edge, the count stays at two and the link grants every cycle. Three entries are therefore the fewest that give one copy a cycle on each link without a path from ready to the grant.

Counter pipeline
----------------

Each handle owns one lane of a counter word (Interface, section Tables). The counter file is read at each issue, and a split header with a non-empty list writes its incremented lane at the end of S5. The next header can use the same word in the following cycle. For a header H issued at edge e:

#. At edge e the counter file is read at H's word address, at the same edge as the entry bank.
#. At edge e+1 the read word is registered into S5 with H and its entry word.
#. In S5 the read word is replaced by a forwarded word where one matches. H takes its lane as its sequence number, and at edge e+2 the lane plus one is written back through a write mask that covers only that lane. The write data is the whole forwarded word with the lane updated.

Two writes can be missing from the word that H read. The write at edge e+1 comes from the header issued one cycle before H and falls after H's read. The write at edge e comes from the header issued two cycles before H and falls on the edge of H's read, where the counter file gives an unknown word. A write at edge e-1 or earlier is in the word read. Two registers therefore keep the write history, each with a valid bit, a word address and a word, and shift at each edge. fwd1 (``recent_*`` in ``stu_translate``) holds the write of the last edge, which is edge e+1 while H is in S5, and fwd2 (``older_*``) holds the write of the edge before. H takes the fwd1 word when its address matches, else the fwd2 word when that address matches, else the word it read. fwd1 has priority because its write is the later one.

The compare uses the word address, not the handle. The handles that share a word write into it in turn. A header that compared handles would miss the write of another handle in its word and take a stale or unknown word, and writing that word back would restore the old lane of the other handle, which repeats a sequence number (Design review, finding R1). As an example, handles 0x010 and 0x014 of slice 0 share word 1, in lanes 0 and 1. Forwarding the whole word and writing one lane through the mask keeps the other lanes intact.

A counter write from the register port is performed with S4 and S5 empty (section Table access ordering). It writes the whole word with a full mask and enters the write history like a header's write, so the forwarding holds however soon the next header issues. A counter read from the register port finds no write pending, because the write of the last header took place at an earlier edge.

Model check
~~~~~~~~~~~

The Murphi model ``model/counter.m`` follows the counter file of one slice edge by edge, with the forwarding, the lane write mask and register port accesses as described above. Handles 0x010 and 0x014 share counter word 1 in lanes 0 and 1, and 0x020 owns lane 0 of word 2. The model checks that every split header takes the number that follows the previous header of its handle, or the value of the last configuration write of its word, that after every edge the file holds the next number of every lane, that a configuration read returns the word of a sequential model, and that every register port access completes. A read of a word written at the same edge is carried as an unknown value that fails any check it reaches. A header may be issued at the edge of a configuration write, which uses only the write port, but not at the edge of a configuration read, which uses the only read port. ``make model`` also runs each broken variant and expects it to fail.

.. list-table:: Counter model results
   :header-rows: 1

   * - Variant
     - Result
     - First failing sequence
   * - as built: word address compare, fwd1 before fwd2, lane mask
     - passes
     -
   * - handles compared in place of word addresses
     - fails
     - 0x010, one bubble, 0x014
   * - handles compared and the whole word written
     - fails
     - 0x010 and 0x014 back to back
   * - fwd1 only
     - fails
     - 0x010, one bubble, 0x010
   * - configuration write kept out of the forwarding history
     - fails
     - a write of word 1 with 0x010 issued at the same edge
   * - the same, with issue resuming one edge after the write
     - passes
     -
   * - whole word written, word address compare
     - passes
     -

With the lane mask, a handle compare fails only when a header is one bubble behind another of its word, because its read then collides with the earlier write. The lane mask is not needed for correct numbers while forwarding compares word addresses, since the forwarded word is exact in every lane. It is kept so that no write depends on a forwarded lane of another handle. Each failing sequence is a case of the bench's ``counters`` run.

The model has 794,880 states and runs in 9 s on four threads. It leaves out the stream entry and path tables, the walker (taken as empty) and the other slices, and its counters are two bits wide. With three-bit counters it has 44.1 million states, and its liveness check did not finish in ten minutes.

Table access ordering
---------------------

A header reads its entry and counter words at issue and each path word at its launch, and each copy reads its template word at its grant. Two rules give the outcomes of Interface, section Requests that meet, one for the slice tables and one for the template tables.

Slice tables
~~~~~~~~~~~~

A ``COMMAND`` write to a slice sets ``hold``, which stops issue in that slice. The access is performed at one edge once S4, S5, the walk queue and the walker hold no header. A read word is loaded into the ``RESULT`` registers at the next edge, where ``cfg_ack`` is sent and ``hold`` is released. Each header issued before the access has made all its table reads by then, and a header issued after it has made none, so each header sees the three tables entirely before or entirely after the access. Copies in S6 to S8 have already read their paths and go on unchanged.

The wait is bounded by the headers already issued. With issue stopped, S4 and S5 are empty within two cycles, and the issue rule leaves at most three headers in the walker, so at most three full split lists remain to launch. Each launch needs a copy credit, so the access is performed once the links have taken those copies. The wait depends on egress traffic alone, not on new headers, and lasts as long as the links hold those copies back.

Template tables
~~~~~~~~~~~~~~~

A ``COMMAND`` write to a template table sets a pending access on its link, which stops new grants there. The access is performed at the first edge where G is empty, at most one cycle later, because G never stalls. A read word is loaded into ``RESULT`` at the next edge and the acknowledge follows. The wait does not depend on ``egress_x_ready``, because the grant rule has already reserved an output buffer entry for the copy in G, so the access completes under any load.

Each copy reads its template word once, at its grant, and the overlaid window travels in registers from G on, so a copy that waits in the output buffer keeps the version it read. The order is therefore kept per copy. An order per header would have to hold the access until no copy of an earlier header could still be granted, which has no bound under backpressure.

Register port and clock crossing
--------------------------------

The register port is the only crossing between ``reg_clk`` and ``clk``. The register side (``u_register_port``) and the core side (``u_config_master``) exchange three levels, each through a two-flop synchronizer (``stu_sync``) in the receiving domain.

.. list-table:: Handshake levels
   :header-rows: 1

   * - Level
     - From
     - Rises
     - Falls
   * - ``request``
     - register side
     - when the register side starts an access
     - when the master drops ``reg_req`` after ``reg_ack``
   * - ``busy``
     - core side
     - when the core accepts the request
     - with ``ack``, and a core reset loads it with ``ack & request`` (section Resets)
   * - ``ack``
     - core side
     - when the target has answered and ``rdata`` is loaded
     - when the core sees ``request`` low

An access takes these steps.

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``. When the register side may start (below), it loads the write bit, the target and register fields of the address, and the write data into its own registers, and raises ``request``.
#. When the core sees ``request`` high and ``busy`` low, it captures the request into ``clk`` registers, raises ``busy`` and passes the access to its target. A slice gets a one-cycle ``cfg_valid`` on its column's configuration bus, the top's target gets ``top_request``, and any other target is answered at once with zero.
#. When the target answers, the core loads ``rdata``, which has no reset, and raises ``ack``. ``rdata`` stays unchanged while ``ack`` is high.
#. The register side sees ``ack``, loads ``reg_rdata`` and raises ``reg_ack``.
#. The master drops ``reg_req``, and the register side drops ``request`` and ``reg_ack``. The core sees ``request`` low and drops ``ack`` and ``busy`` together.

The address, write and data registers of the register side change only when a request starts and stay unchanged while ``request`` is high. The core captures them two ``clk`` edges after the first stage of its synchronizer has taken ``request`` high, so these wires need a bounded delay and no synchronizer, and the constraints hold them below one ``clk`` period. ``rdata`` crosses back under the same rule, held while ``ack`` is high.

The register side starts a request only when its synchronized ``busy`` and ``ack`` are both low and a settle count of three ``reg_clk`` cycles has run out. The count is reloaded by the reset of the register side and while ``request`` is high, so it runs after each access and after each reset of the register side. Its length follows from the case where the core accepts a request again just after it fell. After ``request`` falls, the synchronizer in the core can show it high for two more ``clk`` cycles, and a core that has just left reset accepts it and raises ``busy`` within three ``clk`` cycles, less than one ``reg_clk`` cycle. The register side samples that ``busy`` at its next edge, or at the one after if the first sample resolves low, and the second stage passes it one edge later. Three cycles after ``request`` falls, any such ``busy`` is therefore visible.

The ``busy`` level is what lets the register side be reset alone. An access held in the core, such as a slice access behind egress backpressure, can outlast any reset length. Without ``busy``, a register side that left reset could start a new request while the core was still finishing the old one, and take the old acknowledge for the new access (Design review, finding R2). The synchronizers have no reset and keep sampling through a reset, so they show the current levels of the core when the register side leaves reset.

Model check
~~~~~~~~~~~

The Murphi model ``model/register_port.m`` holds the master, the register side, the core side with the command and answer paths of its targets, and both resets. Every clock edge and every reset assertion or release is a step of its own, so the two clocks take any phase. At least two ``clk`` edges fall between two ``reg_clk`` edges, the minimum of Interface, section Resets, and a longer gap is allowed, which covers a ``reg_clk`` that stops outside a register port reset.

The core reset is synchronous and takes effect at the next ``clk`` edge. It is asserted at ten ``clk`` edges or more, the fewest that ``rst_n`` of 12 cycles gives through its synchronizer, and over at least two ``reg_clk`` edges. While it is asserted, ``busy`` is loaded with ``ack & request``, and ``ack`` keeps or takes an answer only while ``request`` is high. A target performs a command any number of edges after the core accepts it. It can also perform it at the first edge of a core reset, because the reset clears the command only from that edge on. The answer then passes through at most four registers, the first of them loaded at the edge that performs the access, so it reaches ``ack`` one to three edges later whether a reset is asserted or not. ``rdata`` is loaded with every answer, also one that ``ack`` drops. The master holds ``reg_req`` until ``reg_ack`` rises and drops it during a ``reg_rst_n``.

The model counts how often the access of each request is performed. A request started by the register side counts as one request wherever the core captures it, also when the core takes it again after a reset. The model checks these properties.

* ``reg_ack`` rises only for the master's current request.
* Every request is performed at most once. A request that is acknowledged is performed exactly once, after its request and before its ``reg_ack``.
* A write is performed before its ``reg_ack`` rises.
* ``reg_rdata`` comes from the request's own access and does not change while the register side takes it.
* No older request is performed after the current one.
* Every request is acknowledged once resets stop.

A capture across the crossing fails when its source changed less than one destination period earlier. A message that the receiving state does not expect is an error, with the exceptions below.

.. list-table:: Messages allowed around a reset
   :header-rows: 1

   * - Message
     - Receiving state
     - Handling
     - Occurs
   * - ``ack`` rises
     - register side, idle
     - ignored
     - after ``reg_rst_n``
   * - ``request`` falls
     - core, busy and not yet acknowledged
     - the core completes the access
     - after ``reg_rst_n``
   * - answer of a target
     - core in reset, ``busy`` low
     - loaded into ``ack`` while ``request`` is high, and ``busy`` follows at the next edge, dropped while ``request`` is low
     - during ``rst_n``

Because the core reset keeps ``ack``, ``ack`` never falls while the register side holds ``reg_ack``, and the model treats such a fall as an error. The model also holds cover properties for an access held across a register port reset, an answer on its way through a core reset, a command cleared by a core reset and performed after it, a new request held off by an abandoned access, an acknowledge completed during a core reset and an answer that arrives in a core reset after its request fell. A cover that is never reached fails the run.

Rules
^^^^^

The model gave these rules. The design keeps them at the clocks of both grades.

* The core reset must drop an answer that arrives after its request has fallen. Take an access that ``reg_rst_n`` abandoned while the core held it. If a core reset takes effect at the edge where its target performs it, the reset loads ``busy`` low, since ``request`` has fallen, and the answer reaches ``ack`` one to three cycles later. The register side starts its next request on the ``busy`` and ``ack`` that it sampled two edges earlier. When the first of those edges sees ``busy`` low and the second catches the late ``ack``, the register side takes that ``ack`` for the new request, before the new access is performed and with the old ``rdata``. A master that loads ``ack`` with ``response | (ack & request)`` in the reset, as outside it, fails in this way at two and three ``clk`` edges a period and passes at four. In ``func`` the ratio is 5.6, and in the 1.25 GHz grade it is 6.25. The design's reset loads ``ack`` with ``(response | ack) & request``, and the model passes at the Interface's factor of two.
* A ``busy`` formed from the request synchronizer's stages does not replace that fix. It fails at three edges a period, because ``busy`` has already fallen when the late answer arrives.
* ``clk`` must run at least as fast as ``reg_clk``. With the fix, the model passes with one ``clk`` edge in each ``reg_clk`` period, and fails when two ``reg_clk`` edges can fall without a ``clk`` edge between them, because the core then captures the request while the register side changes it. Interface, section Resets, keeps the factor of two.
* The settle count must be at least two ``reg_clk`` edges. One fails, and two and three, as built, pass. With one ``clk`` edge a period, two fail and three pass.
* The core reset must be asserted at five ``clk`` edges or more. An access performed at the first edge of the reset raises ``ack`` at the fourth at the latest, and ``busy`` is loaded from it at the fifth. With four, the core leaves reset with the answer still on its way, takes the request again and performs it twice. ``rst_n`` of 12 cycles gives ten.
* The model needs no length of the core reset in ``reg_clk`` periods, and passes with five ``clk`` edges and no ``reg_clk`` edge at all. Section Minimum length gives the length that the specification asks.
* The core reset must keep ``ack`` and every register of the answer path, and load ``busy`` with ``ack & request``. If it clears ``busy`` and ``ack``, or loses an answer on its way, the core takes the request again after the reset and performs it twice.
* The master must drop ``reg_req`` by the time ``reg_rst_n`` rises. A request held through the reset is started again after it, and its access is performed a second time.
* ``reg_rst_n`` must not clear the register side's copy of the request, or the core can capture it while it changes.
* Without ``busy``, a request started after ``reg_rst_n`` takes the acknowledge of the abandoned access (Design review, finding R2).

Variants
^^^^^^^^

``make -C model`` checks the model and each variant below. A variant changes the constants given and must end as listed. A variant that must fail passes the check only when the run prints a counterexample, so a cover that is never reached does not count as a failure. In the variants whose core reset clears ``ack`` (``register_port_master_cleared`` and ``register_port_before_mend``), the register side keeps ``reg_ack`` when ``ack`` falls, as the design's register side does, since it drops ``reg_ack`` only when ``reg_req`` falls.

.. list-table:: Variants of the register port model
   :header-rows: 1

   * - Variant
     - Change
     - Result
     - First failed check
     - States
   * - ``register_port``
     - none
     - pass
     -
     - 160,398
   * - ``register_port_no_settle``
     - settle count 0
     - fail
     - acknowledge for an access not yet performed
     - 31,880
   * - ``register_port_settle_one``
     - settle count 1
     - fail
     - acknowledge for an access not yet performed
     - 33,823
   * - ``register_port_settle_two``
     - settle count 2
     - pass
     -
     - 142,536
   * - ``register_port_no_busy``
     - no ``busy``
     - fail
     - acknowledge for an access not yet performed
     - 62,133
   * - ``register_port_request_cleared``
     - ``reg_rst_n`` clears the request copy
     - fail
     - request captured while the register side changes it
     - 456
   * - ``register_port_request_held``
     - master holds ``reg_req`` through ``reg_rst_n``
     - fail
     - a request of the master performed twice
     - 153,691
   * - ``register_port_master_cleared``
     - core reset clears ``busy`` and ``ack``
     - fail
     - access performed twice
     - 47,846
   * - ``register_port_answer_cleared``
     - core reset clears the answer path
     - fail
     - access performed twice
     - 50,512
   * - ``register_port_before_mend``
     - both of the above
     - fail
     - access performed twice
     - 44,528
   * - ``register_port_late_answer_kept``
     - core reset keeps a late answer
     - fail
     - acknowledge for an access not yet performed
     - 66,725
   * - ``register_port_late_answer_kept_ratio_three``
     - the same, three ``clk`` edges a period
     - fail
     - acknowledge for an access not yet performed
     - 95,262
   * - ``register_port_late_answer_kept_ratio_four``
     - the same, four ``clk`` edges a period
     - pass
     -
     - 199,772
   * - ``register_port_short_core_reset``
     - core reset of four ``clk`` edges and no ``reg_clk`` edge
     - fail
     - access performed twice
     - 7,633
   * - ``register_port_core_reset_clk_only``
     - core reset of five ``clk`` edges and no ``reg_clk`` edge
     - pass
     -
     - 63,162
   * - ``register_port_any_ratio``
     - any clock ratio
     - fail
     - request captured while the register side changes it
     - 10,342
   * - ``register_port_equal_clocks``
     - one ``clk`` edge a period
     - pass
     -
     - 152,664
   * - ``register_port_busy_from_sync``
     - ``busy`` from the request synchronizer with a late answer kept, three ``clk`` edges a period
     - fail
     - acknowledge for an access not yet performed
     - 88,642

The model has 160,398 states and runs in about a second on four threads. The variants run on one thread, so that each prints its shortest counterexample, and each takes up to two seconds. ``make -C model``, with the counter model and its variants, takes about 90 s.

Limits
^^^^^^

The model leaves out the address decoding, the content of an access and the headers that meet a table access. It has no metastability other than through the order of edges, and no stopped ``clk``. Every target takes the same paths in the model, with a command performed from the edge after its acceptance on and an answer of one to three edges, which includes the shorter answer paths of the near slices and the top's target. Each reset is modelled from the output of its synchronizer on, and the free order of steps stands for the synchronizer's delay. The settle count runs after a register side reset only, where the design also reloads it after every request. The register side reset lasts one ``reg_clk`` edge or more, shorter than the specification's four cycles. The cover of a late answer shows that the dropped answer is reached, not that the register side had already started its next request at that edge. That case is shown by the variants that keep the late answer.

Resets
------

Each reset takes two paths into its domain. An asynchronously asserted reset synchronizer (``stu_reset_sync``) drives only the gates on the handshake outputs, so each gated output drops as soon as its reset asserts. A plain two-flop synchronizer (``stu_sync``) drives the synchronous resets, so all other registers with a reset can be scan flops.

.. list-table:: Reset structure
   :header-rows: 1

   * - Path
     - ``clk`` domain, from ``rst_n``
     - ``reg_clk`` domain, from ``reg_rst_n``
   * - gate synchronizer
     - ``u_core_gate``
     - ``u_reg_gate``
   * - gated outputs
     - ``egress_a_valid`` and ``egress_b_valid`` by the gate, ``ingress_ready`` by the gate or the core reset
     - ``reg_ack`` by the gate
   * - reset synchronizer
     - ``u_core_sync``
     - ``u_reg_sync``
   * - distribution
     - one stage, ``core_reset`` for the top and ``slice_reset[0]`` to ``slice_reset[3]`` for the slices' ``rst`` pins
     - none, the synchronizer output is the reset

The distribution stage is one register for the top and one for each slice, all loaded from the same synchronizer output, so the top and the four slices enter and leave reset at the same edge. A header, copy or credit therefore cannot pass between a part in reset and a part out of it. The egress valids reset low, so their gate needs only the gate synchronizer. ``ingress_ready`` resets high, so its gate also spans the core reset, which is released one edge after the gate synchronizer. The register side has no partition to reach, and its synchronous reset comes straight from its synchronizer.

Minimum length
~~~~~~~~~~~~~~

A reset held low for the minimum length of Interface, section Resets, contains four rising edges of its clock, or five when it starts on one. Only an edge that falls on one of its two transitions can resolve either way, and two such edges occur only among five, so the first synchronizer stage samples the reset low at three edges in a row or more, whatever its phase. The synchronous reset is then asserted at as many consecutive edges, also from an unknown start, since the two stages and the distribution register are loaded from those samples alone. One edge clears all synchronous registers, because each reset clears its register directly and the top and the slices take their reset at the same edges. The gates need no length, because they assert with the reset itself. The register side needs to clear only its own registers, since the ``busy`` level and the settle count guard the core side of an access, so the same length holds on ``reg_clk``. Interface, section Resets, also asks that the core reset last two ``reg_clk`` periods, more than the register port needs (section Register port and clock crossing), and the specification keeps them. At the specified clocks that is 10 ns, more than 11 ``clk`` cycles, so Interface, section Resets, sets the minimum of ``rst_n`` at 12 ``clk`` cycles.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Reset contents
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - valid bits of all stages, stations and buffers, queue and buffer pointers, header and copy credit counters (loaded with their depths), arbiter pointers, forwarding valid bits, the command path of a register access (``start``, the configuration valids and ``top_request`` of the core, each slice's ``request_q`` and ``hold``, the top target's pending template accesses)
     - table contents in the macros, ``STAGE`` and ``RESULT`` registers, the answer path of a register access (each slice's ``performed``, ``ack`` and ``read_data``, the near slices' returns of the far ones, the top target's ``finished`` and ``ack``, the core's ``ack`` and ``rdata``), the captured request of the core, data registers, the synchronizers; ``busy`` is loaded with ``ack`` and ``request``
   * - ``reg_rst_n``
     - ``request``, the ``reg_ack`` register, the settle count (loaded with three)
     - the captured request, ``reg_rdata``, all ``clk`` registers

The outcomes at the ports are given in Interface, section Resets. They follow from this structure. The register side keeps ``request`` high through a core reset. A target performs an access in the cycle that its command reaches the table, and the reset clears the command if it takes effect before then. Its answer takes at most four ``clk`` cycles to reach the core's ``ack``, through registers that have no reset, so every answer of an access performed before the reset has arrived by the time the core leaves reset, which is at least 12 cycles later. While the reset lasts the core loads ``busy`` with ``ack`` and ``request``. An answered access therefore stays busy until its request falls, and the core takes it only once. An unanswered access was never performed, and the core accepts it again after the reset and performs it once. A register side reset leaves the core's access to finish on its own, and ``busy`` holds off the next request until it has.

Clocking and test
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Enters
     - Reaches
   * - ``clk``
     - middle of the south edge, beside ``rst_n``
     - the registers of the top, and the ``clk`` pins on the inner sides of the four slices through the centre channel
   * - ``reg_clk``
     - west edge
     - ``u_register_port``, ``u_reg_gate`` and ``u_reg_sync`` only

The ``clk`` tree of the top is built to the slices' ``clk`` pins and balances the registers of the top against the insertion delay inside the slices. Port budgets count from the mean clock arrival at the registers of a level, and sign-off holds each port register within 44 ps (5% of the ``clk`` period) of that mean. The top's port registers are therefore balanced with its other registers and are not moved to an early branch of the tree. The insertion delay then appears on both sides of each budget and takes nothing from it. The slice's timing view gives a clock delay of about 240 ps at the slow corner, which runs to its SRAMs, clocked about 50 ps after its registers. Balancing to that delay left the slices' registers 48 ps early in flat timing, so the top's clock tree stage measures the mean arrival at the slices' registers on the routed slice (189.3 ps slow, 111.9 ps fast) and balances to it. The slices' registers then land within 5 ps of the top's mean (runs/top_cts_1.rst).

Both levels limit the slew on clock paths to 80 ps in every mode (``set_max_transition -clock_path``). The registers' timing tables are characterized at clock slews of 40, 80 and 160 ps. At the slow corner the clock-to-output of ``SDFHx1`` rises by 10.6 ps from 40 to 80 ps of clock slew and by another 15 ps from 80 to 160 ps, so the limit keeps every register on a characterized point, with its delay within about 11 ps of a sharp edge, and at 9% of the ``clk`` period. The trees are built to the limit at the slow corner. Each SRAM clock pin has a buffer of its own, because the counter file's two clock pins of 25 fF each on one ``BUFx8`` reached 89 ps. ``make check-clock-slew`` reads the slew at every pin of both trees (buffers, clock gates and the clock pins of registers, macros and slices) on the final layouts, at the slow, typical and fast corners in both modes.

Each clock gate is an instance of ``stu_clock_gate``, which wraps the ``ICGx1_ASAP7_75t_L`` cell of the kit. Its test enable is ``test_mode``, so the gates are open in shift mode. They sit on wide data registers whose load enable is their valid: the skid entries, column registers, input queue entries, S4 and S5, walk queue entries, S6 and S7, station data, egress buffer entries, the output buffer, and the configuration input, ``STAGE`` and ``RESULT`` registers. Valid bits, pointers and counters stay on the free-running clock with their synchronous reset.

A database script swaps the flops for scan flops after the floorplan and stitches the chains by location after a first global placement. The RTL therefore ties ``scan_out`` low in the slice and leaves ``scan_en`` unread. The flops of ``stu_reset_sync``, which have an asynchronous set, stay out of the chains.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Path of chain i
   * - ``stu_slice``
     - 8
     - ``scan_in[i]``, the registers of the slice, ``scan_out[i]``
   * - ``fagaras_stu``
     - 8
     - ``scan_in[i]``, the top's own registers, then ``u_slice0`` to ``u_slice3`` in turn, ``scan_out[i]``

The ``reg_clk`` registers form a segment of their own, followed by a lockup latch, so that the shift passes from ``reg_clk`` to ``clk`` without a hold race.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk`` and ``reg_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - as in Interface, section Clocks and ports
     - 0
     - 0
   * - ``shift``
     - both 100 MHz
     - 1
     - 1

Floorplan
---------

The outline is a 1:2 rectangle whose short south edge abuts the switch core. Its sizes follow from the synthesized areas, so that the slice reaches 53% and the top 48% utilization with the ratio of the outline and the channel widths kept. Utilization is standard cells and macros over the placeable core, and for the top the placeable core excludes the slices and the channels. ``flow/sizes.py`` solves for the slice height in whole rows, with the slice width from the slice's 53%, and the outline then fixes the band. It writes ``flow/sizes.tcl`` and runs again after each synthesis. The first plan, before any synthesis, was an outline of 172 by 344 um with slices of 80 by 138 um.

.. list-table:: Regions, from the synthesis at input queue depth 8
   :header-rows: 1

   * - Region
     - Size (um)
     - Content
   * - outline
     - 167.706 by 335.412
     -
   * - top band, at the south
     - 167.706 by 58.368
     - ingress and egress registers at the pins, column registers and egress buffers below each column, arbiters, both DA tables and the register port at the west end
   * - slices, two columns of two
     - 77.868 by 131.49 each
     - ``u_slice0`` south-west, ``u_slice1`` south-east, ``u_slice2`` north-west, ``u_slice3`` north-east
   * - centre channel
     - 11.97 wide
     - clock, reset and scan repeaters of the top, tie cells, routing
   * - row channel
     - 10.062 high
     - the straight hops between near and far slices, tie cells for the far slices' south inputs
   * - north strip
     - 167.706 by 4.002
     - tie cells for the far slices' north inputs

The centre channel is 11.97 um rather than 12 so that the mirrored east column lands on the top's M3 tracks. The slice holds 2,239 um² of cells with scan flops and 3,090 um² of macros, 53.0% of its core. The top's placeable core holds 3,489 um² of cells and 1,404 um² of DA tables, 48.1%.

Slice
~~~~~

.. list-table:: Slice macro columns
   :header-rows: 1

   * - Column
     - Macros, height (um)
     - Stack (um)
   * - outer
     - path table 84, entry bank 42
     - 126
   * - inner
     - entry bank 42, counter file 33.6
     - 75.6

The four macros would stack to 201.6 um in one column, more than the slice's 131.49 um, so they stand in two columns at the outer side edge with a pin channel of about 4 um between them (Design review, finding R4). The RAMs are 16.72 um wide and the register file 8.36 um, so both columns and the channel take about 37.4 um of the 77.9 um width. The macros cover 3,090 um² (two banks of 702 um², a path table of 1,404 um² and a counter file of 281 um²). The outer column of 126 um sets the least slice height, and the slice's 131.49 um leaves about 2 um above and below it. Each macro is turned so that its pin edge faces the logic toward the inner side, and the port registers lie along the south edge.

The west column is placed R0 and the east column MY, so the inner side of each slice, with ``clk``, ``rst`` and the scan pins, faces the centre channel and its macros stand along the outline's side edges. MY mirrors only the x axis, so the north and south edges keep their meaning in both columns.

Pins
~~~~

.. list-table:: Pin edges
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Count
   * - ``stu_slice``
     - south
     - header bus, own copies, passed copies, configuration
     - 868
   * - ``stu_slice``
     - north
     - header, copy and configuration feedthroughs
     - 597
   * - ``stu_slice``
     - inner side
     - ``clk``, ``rst``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20
   * - ``fagaras_stu``
     - south
     - ingress link, egress links A and B, ``clk``, ``rst_n``
     - 776
   * - ``fagaras_stu``
     - west
     - ``reg_clk``, ``reg_rst_n`` and the register port
     - 85
   * - ``fagaras_stu``
     - east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18

The slice's south edge holds 868 pins on 77.9 um, a mean pitch of 90 nm, and they take 868 of its 2,136 M3 tracks. The top's south edge holds 776 pins on 167.7 um, a mean pitch of 216 nm.

From west to east the top's south edge carries byte 0 of the ingress link, egress link A and egress link B, then byte 1 of each, and so on to byte 31, with bytes numbered as in Interface, section Link word. Valid and ready lie beside the descriptor bytes at the east end, and ``clk`` and ``rst_n`` at the middle. Each bus therefore spans the whole edge in the neighbours' order, and byte k of the three links lies in one group of 24 pins. The pin file is written by a script from this order and committed with it.

Each north pin of a slice lies at the x of the south pin that it meets on the slice beyond. ``north_hdr_valid`` and ``north_hdr_data[i]`` lie over ``hdr_valid[0]`` and ``hdr_data[i]``, ``north_copy_*`` over ``copy_*``, ``north_cfg_*`` over the matching ``cfg_*`` pins, ``north_hdr_credit`` over ``hdr_credit[0]`` and ``north_copy_credit`` over ``copy_credit``. Both slices of a column have the same orientation, so each hop across the row channel is a straight wire of 10 um. The far slices' unused inputs are tied low, in the north strip for the north edge and in the row channel for ``hdr_valid[1]``, ``cfg_valid[1]`` and ``pass_credit``, and their unused outputs stay open.

Layers and power
~~~~~~~~~~~~~~~~

.. list-table:: Layers and power grid
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
     - Supply pins
     - Static IR drop
   * - ``stu_slice``
     - M2 to M6 (M1 holds only cell pins and rails)
     - M1 and M2 rails, M5 and M6 straps, denser M5 straps over the counter file
     - M6
     - 1.0%
   * - ``fagaras_stu``
     - M2 to M7
     - M7 straps under an M8 and M9 mesh over the whole outline, down to the slices' M6 pins
     - M9 straps, fed at the bump map from release 1.2 on
     - 2.0%

The M7 straps were added because M8 vias could not reach the slices' M6 pins directly, which left the mesh cut off from them (runs/top_grid_1.rst). The drops of the two levels add, and 1.0% and 2.0% together meet the specification's 3% per rail. The top's IR run counts each slice with the power of its own run, which includes the slice's SRAMs, so the top's drop is computed under the full load. In releases 1.0 and 1.1 the top's drop was measured with every M9 strap fed along its length. Fed instead at 32 points a net, as bumps 40 um apart would, it was 4.4% on VSS (runs/top_ir_bumps_1.rst). From release 1.2 on, the top is fed only at the bumps of its bump map, over a grid drawn for it (section Release 1.2 ECO).

.. list-table:: SRAM power for IR (estimates)
   :header-rows: 1

   * - Macro
     - Power (mW)
     - Count
     - Total (mW)
   * - ``fakeram_256x64``
     - 3
     - 10
     - 30
   * - ``fakeram_256x128``
     - 5
     - 4
     - 20
   * - ``fakeregfile_128x64``
     - 3
     - 4
     - 12
   * - all
     -
     - 18
     - 62

Each slice draws 14 mW of this and the top 6 mW.

Budgets
-------

.. list-table:: Top port budgets (the specification's)
   :header-rows: 1

   * - Ports
     - Outside
     - Inside, setup
     - Driver
     - Load
   * - ``ingress_*``, both directions
     - 355 ps
     - 509 ps
     - ``BUFx2_ASAP7_75t_L``
     - 4 fF
   * - ``egress_a_*`` and ``egress_b_*``, both directions
     - 400 ps
     - 464 ps
     - ``BUFx2_ASAP7_75t_L``
     - 4 fF
   * - register port, both directions
     - 2.5 ns
     - 2,475 ps
     - ``BUFx2_ASAP7_75t_L``
     - 10 fF

.. list-table:: Timing limits (the specification's)
   :header-rows: 1

   * - Item
     - Limit
   * - uncertainty
     - 25 ps setup and 8 ps hold, every clock and mode
   * - derate
     - 5% early and late on cells and nets, 10% on macros with a typical view only

The inside share is the clock period less the outside budget and the setup uncertainty. It covers the path from the mean clock arrival to an output pin, or from an input pin to the setup of its register. Each top port is registered beside its pin. ``egress_x_ready`` leaves only 464 ps inside the cycle, which is why it drives only the pop of the egress register and the output buffer's registered state.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice is one design in four placements, so it has one set of port budgets, which must hold whether the top or a neighbouring slice drives a pin. Each south-edge port is registered within a few microns of its pin. Each feedthrough has its one register near the south edge, so its long leg, the wire across the slice to or from the north pin, lies inside the slice and is timed with it. A north-edge port therefore has a short outside budget, covering the straight hop across the row channel, and a long inside one.

A path between two slices joins the short leg of one slice's south-edge port to the long leg of the other's north-edge port across the 10 um row channel. With the period T of 888.9 ps and 25 ps of setup uncertainty, the south budget S and the north budget N, both counted outside the slice, must give S + N of at least T - 25 + h, where h is 25 ps for the channel hop and the clock skew between slices.

.. list-table:: Slice port budgets, in ps from the mean clock arrival at the slice's registers
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
   * - south edge (``hdr_*``, ``copy_*``, ``pass_*``, ``cfg_*``), both directions
     - 590
     - 273.9
   * - north edge (``north_*``), both directions
     - 300
     - 563.9
   * - ``rst``
     - 500
     - 363.9
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` in shift mode
     - 5000
     - 4975

A slice-to-slice path takes 273.9 + 25 + 563.9 = 862.8 ps of the 863.9 ps available. The short leg needs a clock-to-output, a port buffer and a setup, about 120 ps. The long leg needs about 260 ps of repeated wire at the slow corner (about 2 ps per um over 130 um) and about 80 ps for the station register, which leaves about 220 ps for detours around the macro columns. A top path into a south-edge port has the 590 ps outside for its own leg from the dispatch register or to the egress buffer below the column. The reset comes from the top's distribution register for each slice, which is placed beside that slice's ``rst`` pin. Every hold budget is 0 ps, so each side repairs hold without credit from the other. Drivers are ``BUFx2_ASAP7_75t_L`` and loads are 4 fF. Flat timing across both levels checks the budgets in all four placements.

The budgets are handed over with the slice as the table below. Each margin is the least found in the four placements, in both modes and at both corners, by the flat timing of the clean sign-off run of commit 1b88fda. The Bus plan gives the pin and the run of each.

.. list-table:: Slice budgets handed over, and their least flat margins
   :header-rows: 1

   * - Bus
     - Edge
     - Outside budget, setup
     - Outside budget, hold
     - Least setup margin
     - Least hold margin
   * - header bus
     - south
     - 590 ps
     - 0 ps
     - 152.7 ps
     - 57.9 ps
   * - header credit
     - south
     - 590 ps
     - 0 ps
     - 344.6 ps
     - 27.0 ps
   * - own copies
     - south
     - 590 ps
     - 0 ps
     - 191.4 ps
     - 5.3 ps
   * - own copy credit
     - south
     - 590 ps
     - 0 ps
     - 338.2 ps
     - 74.6 ps
   * - passed copies
     - south
     - 590 ps
     - 0 ps
     - 211.9 ps
     - 2.6 ps
   * - passed copy credit
     - south
     - 590 ps
     - 0 ps
     - 308.2 ps
     - 76.6 ps
   * - configuration
     - south
     - 590 ps
     - 0 ps
     - 205.8 ps
     - 61.2 ps
   * - configuration answer
     - south
     - 590 ps
     - 0 ps
     - 180.3 ps
     - 59.7 ps
   * - header feedthrough
     - north
     - 300 ps
     - 0 ps
     - 83.0 ps
     - 42.6 ps
   * - copy feedthrough
     - north
     - 300 ps
     - 0 ps
     - 92.5 ps
     - 46.5 ps
   * - configuration feedthrough
     - north
     - 300 ps
     - 0 ps
     - 106.5 ps
     - 49.9 ps

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception in ``constraints/`` has its reason in a comment beside it. The multicycle paths inside one clock rest on these proofs.

.. list-table:: Multicycle paths and their proofs
   :header-rows: 1

   * - Exception
     - Mode
     - Proof
   * - from ``scan_in`` at the shift mode's cycles
     - ``func``
     - ``scan_in`` reaches only scan data pins, which capture only while ``scan_en`` is high. The equivalence check of the placed slice netlist against the RTL, which has no scan path, holds ``scan_en`` at 0 and proves that no output or register depends on ``scan_in``. Continuous integration runs it on every landing.
   * - to ``scan_out`` at the shift mode's cycles
     - ``func``
     - ``scan_out`` is a test output that the tester reads only while shifting. The same path is timed in the ``shift`` mode at 10 ns with no exception, and the scan shift simulation (``make check-scan-slice``, ``make check-scan-top``) shifts a pattern through every chain of the final netlists.
   * - from the test inputs at the shift mode's cycles
     - the flow's own mode only
     - not read by sign-off. It lets the layout repair hold on the shift paths while ``scan_en`` and ``test_mode`` are left free.

Verification
------------

The Interface and a Python reference model came before the RTL. The top-level testbench is written from the Interface by an author other than the RTL's, checks each copy on both links against its own scoreboard, and runs in Verilator under the sign-off command. It tests the slices where they stand, as ``dut.u_slice0`` to ``dut.u_slice3``. Its workload run offers a header every cycle, visits the slices in turn and averages 1.5 copies a header, and its latency run sends one header to each slice of an idle block. A run with ``+trace`` prints its table writes, with the ``clk`` edges at which the command's ``reg_req`` and ``reg_ack`` rose, and its link transfers. The model's trace checker replays every run of the bench this way (``make check-traces``, in CI). It applies each table write at the point that Interface, section Requests that meet, defines and accepts either outcome where that section leaves the order free. A second bench drives one slice alone at its own pins (``tests/stu_slice_tb.sv``), because some of the slice port rules, such as the one-cycle ``cfg_ack``, cannot be seen at the top's ports, and the sign-off command runs it as an extra bench of the slice. ``make latency`` runs the latency run on the RTL and on the final netlists of both levels. Two Murphi models check the counter pipeline with forwarding and register port writes, and the register port handshake across the two clocks with each reset. A short four-state simulation checks that no control output is unknown after reset.

.. list-table:: Bench figures
   :header-rows: 1

   * - FIGURE line
     - Meaning
     - Goal
   * - ``headers_per_kcycle``
     - headers accepted per 1,000 cycles in the workload's measurement window
     - at least 1000
   * - ``copies_per_kcycle``
     - copies sent on both links per 1,000 cycles in that window
     - at least 1500
   * - ``first_copy_latency_slice0`` to ``first_copy_latency_slice3``
     - cycles from the ingress transfer to the first copy's egress transfer, with the block idle
     - at most 15

The mutation check of the top leaves one mutant alive, and it is equivalent at every port. With ``accept`` in ``stu_config_master`` held at 1, the configuration bus to the slices and the top's own tables follows the register port's held request in every cycle, not only in the cycle that a request is accepted. The register port changes its address, data and write bit only when it starts a request, after the core's busy has fallen and three settle cycles have passed (section Register port and clock crossing), so those values are the same at every acceptance and for as long as the core is busy. Every register that they reach loads only while its valid or request is high. The bus therefore differs only while ``cfg_valid`` is low, where the Interface leaves it free. Simulated side by side with the design on the bench's ten runs, and on four more with ``clk`` at exactly twice ``reg_clk``, the mutant showed no difference at any port. That comparison was made once and is not one of the project's checks.

Release 1.1 ECO
---------------

Release 1.1 changes VLAN action 3 from keep to translate (Interface, section Translation). It is made as a functional ECO on the routed layouts of release 1.0, so that the top's layout is reused as it is. The RTL, testbench, model and scripts of release 1.0 stay unchanged, and ``make`` still rebuilds release 1.0 first. The changes of release 1.1 are patches in ``eco/`` (``rtl.patch`` for the RTL, and the model and bench patches), which ``make eco-sources`` applies to a copy of the sources in ``build/eco1/src``.

The patched RTL changes only the rewriter. Synthesized as release 1.0 was, it takes 10,387 cells against 10,377, and gives every register the same name, so the patch is about ten cells of the rewriter's tag logic. A synthesized netlist rearranges far more than that, so the patch is written at the path register instead, where the walker hands each copy to the rewriter. Action 3 reaches the rewriter as action 2 (set), with the PCP taken from the input tag when there is one:

* action' = 2 when the action is 3, else the action
* PCP' = input TCI bits [15:13] when the action is 3 and the window has a recognised VLAN tag, else the PCP

The 1.0 rewriter then builds exactly the tag, header length and byte positions that the Interface gives for action 3. The path register's action and PCP fields feed only the rewriter, so no other function sees the remapped values. Its flops give only an inverted output, so the patch works on inverted fields.

.. list-table:: ECO cells in the slice
   :header-rows: 1

   * - Cell
     - Function
   * - ``eco1_action0_inv`` (INVx1)
     - action bit 0
   * - ``eco1_action0_nand`` (NAND2x1)
     - inverted action' bit 0, to the loads of the action bit 0 flop
   * - ``eco1_pcp_select_nor`` (NOR3x1)
     - action 3 with a recognised VLAN tag
   * - ``eco1_pcp_select_inv`` (INVx1)
     - its inverse
   * - ``eco1_pcp0_mux`` to ``eco1_pcp2_mux`` (AO22x1)
     - inverted PCP' bits 0 to 2, to the loads of the PCP flops

The ECO stage (``flow/stu_slice/eco1.tcl``, ``make eco-slice``) reads the slice's 1.0 final database, removes the fill, locks every placed cell and moves the functional loads of the changed fields to new nets. Scan inputs stay on the flop outputs, so the chains and their order are unchanged. It then adds the seven cells near their loads, removes any gate left without loads (none is), and lets the placer move only the new cells into free sites. The nets whose pins changed lose their wires and are routed again incrementally, and the 1.0 finishing step fills, extracts and writes the slice's views for the top. The abstract of the ECO slice must equal that of release 1.0, or ``make eco-top`` stops. The top keeps its 1.0 database, is timed with the new views, and its GDS is merged again with the ECO slice.

The paths through the new cells start at the path register and end at the copy output register. At release 1.0 they had at least 190 ps of setup slack at SS and 40 ps of hold slack at FF, so the cells need no sizing and no repair. The ECO's own targets are set from the patch's size at synthesis, before the first sign-off run of the ECO.

.. list-table:: ECO targets of the slice
   :header-rows: 1

   * - Figure
     - At most
     - Reason
   * - ``cells_added``
     - 30
     - the patch's 10 cells at synthesis, and a fill cell on either side of each new cell
   * - ``cells_removed``
     - 40
     - up to four fill cells where each new cell is placed, and no logic
   * - ``cells_resized``
     - 0
     - the new paths have ample slack, so no 1.0 cell needs another size
   * - ``cells_moved``
     - 0
     - every 1.0 cell is locked
   * - ``nets_rerouted``
     - 40
     - about two nets whose pins change for each new cell, and as many again that the router moves aside

The frozen check leaves fill cells out of its figures, so the fill that makes way for the new cells is not counted. The top has no ECO in release 1.1, so its configuration has no frozen table and no ECO targets. What shows that the top is unchanged is the own check ``make check-top-unchanged``: its DEF, netlist and parasitics equal release 1.0's byte for byte, and its GDS differs only inside the slice. The ECO netlist is proved equal to the patched RTL by the equivalence tool (``make eco-equiv-slice``) and by the sign-off command's equivalence and RTL checks. The 1.0 netlist against the patched RTL fails that proof at ``copy_data[100]``, which shows that the proof sees the change.

Release 1.2 ECO
---------------

Release 1.2 signs off the top's static IR drop with the supplies fed only at the chip's bumps, where releases 1.0 and 1.1 fed every M9 strap along its length. Fed at bumps, the 1.1 top drops over the top's 2.0% share, so release 1.2 draws the top's upper power grid again, as a scripted ECO on the routed top of release 1.1. The slice, every cell and every signal wire of the top stay as they are.

Bump map
~~~~~~~~

The block requires the chip to place its supply bumps in the regular array below (Integration, section Supply). Each net has a bump every 40 um in x and in y, the pitch of the bump-fed run of release 1.0 (runs/top_ir_bumps_1.rst), which the block must not ask the chip to exceed. The VSS columns lie 20 um west of the VDD columns in the same rows, so every row alternates VDD and VSS every 20 um and the pattern continues past the block's edges. With both nets in every row, each point inside the bump array lies within 28.3 um of a bump of either net, and the worst points are the centres of the 40 um squares of one net.

The origin was chosen for the corners and the band along the south edge, where the top's logic and both template tables draw most of the top's own current. The first row lies 4 um from the south edge, so the band is fed from the row at y = 4 um and the one at y = 44 um. The VSS columns at x = 3.5 um and 163.5 um put a VSS bump within 6 um of both south corners, and the link A template table at the west end of the band, which had the worst VSS drop when fed at points 30 um away (runs/top_ir_bumps_1.rst), lies 19 um from the nearest VSS bump and 26 um from the nearest VDD bump. The north row at y = 324 um is 11 um from the north edge. The array holds 36 VDD and 45 VSS bumps inside the outline.

The bump columns fix the M9 straps. With the two nets 20 um apart, an odd number of strap pitches must fit between a VSS column and the next VDD column. Five pitches of 4 um, one pair of straps every 8 um, is the largest such number at which straps of the kit's greatest M9 width (2.0 um) keep the 1.0 um spacing that wide metal needs, since seven would leave 0.86 um. Every bump then lies on the centre line of a strap of its own net.

Drop budget
~~~~~~~~~~~

The block draws 142.4 mW in the workload run of the sign-off command, 203 mA a rail: 5.7 mA a VDD bump and 4.5 mA a VSS bump on average. From a bump the current runs along its M9 strap, across the M8 straps, down the V8 and V7 arrays to the M7 straps over the 1.0 grid, and through V6 to the slices' M6 supply pins, or down to the top's own rails. The sign-off command feeds each slice's current at one node of each of the slice's M6 pins, so the worst point of each rail lies at a slice pin or beside the west template table.

``make ir-study`` runs the router's own drop analysis on a final database with the sign-off's resistances, once as drawn and once with each layer of the upper grid made nearly ideal, and shows where the drop is taken. The router spreads a slice's current over all its pin shapes, so its figures are about half of the sign-off command's, and only their differences are used here.

.. list-table:: Worst VDD drop fed at the bumps, router's analysis (``make ir-study``)
   :header-rows: 1

   * - Case
     - Release 1.1 grid
     - Release 1.2 grid
   * - as drawn
     - 1.20%
     - 0.86%
   * - M9 ideal
     - 0.75%
     - 0.64%
   * - M8 ideal
     - 0.77%
     - 0.69%
   * - M7 ideal
     - 1.01%
     - 0.81%
   * - V7 and V8 ideal
     - 1.12%
     - 0.82%
   * - M8 and M9 ideal
     - 0.54%
     - 0.54%

On the 1.1 grid, M9 and M8 take 55% of the worst VDD drop between them, M7 16% and the V7 and V8 arrays 7%. What is left with M8 and M9 ideal (0.54%) is taken below M8: in M7, the via stacks, and the slices' M6 pins and the rails under them. The ECO may change only M8 and M9 and the vias between them, so the drop above M7 had to fall by about half to bring the sign-off figure under 2.0%. Each layer's metal per net sets its part of the drop, so the ECO raises it 1.7 times on M9 and 1.9 times on M8, as far as the kit's widths and spacings and the 1.1 V7 arrays allow.

Upper grid
~~~~~~~~~~

.. list-table:: Upper grid, by release
   :header-rows: 1

   * - Layer
     - Release 1.1
     - Release 1.2
   * - M9
     - 1.6 um straps, a pair every 10.8 um, 14.8% of the width a net
     - 2.0 um straps, a pair every 8 um under the bump columns, 25% a net
   * - M8
     - 1.6 um straps, a pair every 10.8 um, 14.8% a net
     - the 1.1 straps widened to 2.0 um on their centres, and one more 2.0 um strap between each pair of them, the nets in turn, 27.8% a net
   * - V8
     - 14 by 14 cuts at each crossing of a net's M8 and M9 straps
     - 17 by 18 cuts at each crossing, at the same cut pitch of 0.114 um
   * - V7
     - 21 by 7 cuts where a net's M8 strap crosses its M7 strap
     - unchanged

The V7 arrays stay, because each holds M7 metal and the ECO may not change M7. The widened M8 straps keep their centres over them, and the added M8 straps reach M7 through M9 and the straps beside them. The kit's deck has no density rule for M8 and M9, so no fill is added there. ``flow/fagaras_stu/eco2.tcl`` (``make eco2-top``) removes the M8 and M9 straps, the V8 arrays and the M8 and M9 shapes of the supply pins of the 1.1 top (their shapes on M1, M2 and M6 stay), draws the new straps with the M9 straps as the supply pins, lets the grid generator add the V8 arrays between the existing shapes, checks the grid's connectivity, and extracts the parasitics again. The top's GDS is then merged again with the 1.1 slice.

.. list-table:: ECO targets of the top
   :header-rows: 1

   * - Figure
     - At most
     - Reason
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - the grid change touches no cell
   * - ``nets_rerouted``
     - 2
     - VDD and VSS, whose M8 and M9 straps are drawn again; no signal wire is routed again. The first run's target of 0 counted the two supply nets too and failed at 2 (runs/eco2_1.rst)

Fed at the bump map, the top of release 1.2 drops 1.77% on VDD and 1.66% on VSS in the sign-off command's analysis, against 2.33% and 2.16% for the 1.1 grid, and the slice's 0.76% and 0.53% bring the sums to 2.54% and 2.19% (runs/eco2_1.rst, estimates). The frozen table keeps ports, netlist, placement, clock tree, pins, pin order and outline, and every layer from M1 to M7 with the vias V1 to V6. The signal wires on M7 now run under more M8 metal, so their extracted capacitance rises a little, and the top is timed again with the new parasitics.

1.25 GHz grade
--------------

Release 2.0 is a second speed grade of the block, with ``clk`` at 800 ps (1.25 GHz) where releases 1.0 to 1.2 run at 888.9 ps. Its function is release 1.1's, cycle for cycle, and it keeps the outlines, the top's pin file, the M9 supply pins and the bump map of release 1.2, so that a chip can take either grade in the same place. Both levels are synthesized and laid out again from the 1.1 RTL, in the patched copy that ``make eco-sources`` writes to ``build/eco1/src``.

``make <target> RELEASE=2.0`` (or ``GRADE=1250``) builds the grade in ``build/g1250/``, with synthesis and the layouts of both levels in folders of their own. Both SDC files take the grade from the environment variable ``GRADE``, which is 1125 by default, and the grade's two sign-off configurations set it to 1250 in the variables of their modes. Each level's setup ends by sourcing ``flow/<level>/grade_1250.tcl``. The slice's file sets nothing, since the slice keeps its floorplan, tree and margins, and the top's selects the upper grid drawn for the bump map (section Power and grid). With these shared scripts, releases 1.0, 1.1 and 1.2 rebuild byte for byte against the clean run of commit 54cf490, in the final DEF, GDS, SPEF and netlist of each level and release and in the 1.1 slice's LEF and Liberty.

No RTL change was needed. Timed at 800 ps with the budgets below, the final layout of the 1.1 slice passed all port paths and missed only inside, on the counter file write path from the S5 header register through the increment to the counter file's write data (-49.5 ps). After synthesis at 800 ps and the flow's repair, that path ends routing at +36.5 ps, and the counter pipeline keeps its forward, increment and write within the one cycle of S5 (section Counter pipeline).

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

The specification keeps the outside budgets of the top's ports, and the inside shares shrink by the 88.9 ps of the period. ``egress_x_ready`` keeps 375 ps inside and still drives only the pop of the egress register and the output buffer's registered state.

.. list-table:: Top port budgets at 800 ps
   :header-rows: 1

   * - Ports
     - Outside
     - Inside at 888.9 ps
     - Inside at 800 ps
   * - ``ingress_*``, both directions
     - 355 ps
     - 509 ps
     - 420 ps
   * - ``egress_a_*`` and ``egress_b_*``, both directions
     - 400 ps
     - 464 ps
     - 375 ps
   * - register port on ``reg_clk`` (5 ns), both directions
     - 2,500 ps
     - 2,475 ps
     - 2,475 ps

The slice again has one set of budgets for all four placements, derived as in section Slice port budgets. With T of 800 ps, S + N must be at least 800 - 25 + 25 = 800 ps, and 485 + 315 meets it with nothing to spare (at 888.9 ps the split left 1.1 ps). Hold budgets stay at 0 ps, and drivers and loads are unchanged.

.. list-table:: Slice port budgets at 800 ps, in ps from the mean clock arrival at the slice's registers
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Used inside the 1.1 layout
     - At 888.9 ps, outside and inside
   * - south edge (``hdr_*``, ``copy_*``, ``pass_*``, ``cfg_*``), both directions
     - 485
     - 290
     - about 241 by inputs, 202 by outputs
     - 590 and 273.9
   * - north edge (``north_*``), both directions
     - 315
     - 460
     - about 351 by inputs, 354 by outputs
     - 300 and 563.9
   * - ``rst``
     - 400
     - 375
     - about 312
     - 500 and 363.9
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` in shift mode
     - 5000
     - 4975
     -
     - 5000 and 4975

The split rests on the final layout of the 1.1 slice, timed at 800 ps with these budgets at the slow corner in the functional mode. The longest south leg is ``hdr_valid`` and the longest north leg ``north_hdr_data``. On the top's side of a south-edge port, the flat timing in section Slice port budgets leaves 152.7 ps of the 590 ps on the header bus and 191.4 ps on the own copies, which puts the top's legs at about 437 ps and 399 ps. The header bus is the tightest pair. Its top leg and the slice's south input need about 678 ps of the 775 ps, and an outside budget of 485 ps shares the rest about evenly, 48 ps for the top and 49 ps for the slice. The north edge then gets 315 ps outside and 460 ps inside, 106 ps more than its longest leg. In the grade's own layout ``hdr_valid`` takes about 259 ps and keeps 30.9 ps.

The reset budget is 400 ps outside and 375 ps inside, against about 312 ps inside the 1.1 slice. The top's distribution register for each slice stands beside the slice's ``rst`` pin, and the top bounds ``rst_n`` and ``reg_rst_n`` to one period of the grade. Flat timing checks the budgets in all four placements, and its results are in runs/g1250_1.rst and the README.

Area at the fixed outlines
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the outlines fixed, the cells may grow only as far as the floorplan check allows, which is 1.5 points over the targets of 53% and 48% (section Floorplan).

.. list-table:: Cell area budget at the outlines of release 1.2
   :header-rows: 1

   * - Level
     - Placeable core
     - Macros
     - Cells at the target
     - Cells at 1.5 points over
     - Growth allowed
   * - ``stu_slice``
     - 10,140.2 um²
     - 3,089.9 um²
     - 2,284 um² at 53%
     - 2,436 um² at 54.5%
     - 6.7%
   * - ``fagaras_stu``, without the slices and channels
     - 10,355.0 um²
     - 1,404.5 um²
     - 3,566 um² at 48%
     - 3,721 um² at 49.5%
     - 4.4%

A synthesis that gains timing by upsizing would run far past this. A kit block grew by 23% at 800 ps, which would bring the slice to 58% (Design review, finding F5). Timing is therefore gained first with SLVT cells, which have the footprint of the LVT and RVT cells they replace, and then by sizing within the budget above. The SLVT share stays within 28% of the cells (``make check-slvt``), and the cell ceilings stay at twice the estimates. The slice synthesizes at 800 ps to 10,501 cells, against 10,387 for release 1.1 at 888.9 ps, and reaches 53.0% at floorplan. It holds 2,498 um² of cells after placement and 2,641.5 um² after routing, less than the 2,692.5 um² of release 1.0's routed slice.

Clock trees and hold
~~~~~~~~~~~~~~~~~~~~

Both levels keep the tree settings of release 1.0: LVT buffers ``BUFx4``, ``BUFx8`` and ``BUFx12f``, a maximum skew of 20 ps, clock wires estimated on M5, and a ``BUFx8`` of its own beside each SRAM clock pin. The clock slew limit stays at the project's 80 ps, now 10% of the period. ``make check-clock-slew`` reads it at every pin of both trees on the grade's final layouts, at the slow, typical and fast corners in both modes.

Hold is repaired at the fast corner with the flow's margins of 6 ps in the slice and 10 ps in the top, because flat timing reads hold inside a block a few ps worse than the block alone. An SLVT cell that speeds a setup path at SS also shortens any hold path through it at FF, and the margins cover it (Design review, finding F6). In the working build the routed slice has +6.5 ps of hold at FF and the finished top +10.1 ps.

Power and grid
~~~~~~~~~~~~~~

The SRAM powers for the drop analysis scale with the clock, and the block's workload power of 142.4 mW in release 1.2 grows by about 11%, to some 158 mW. The shares stay at 1.0% for the slice and 2.0% for the top, 3% in all per rail.

.. list-table:: SRAM power for IR at 1.25 GHz (estimates)
   :header-rows: 1

   * - Macro
     - At 1.125 GHz (mW)
     - At 1.25 GHz (mW)
     - Count
   * - ``fakeram_256x64``
     - 3
     - 3.34
     - 10
   * - ``fakeram_256x128``
     - 5
     - 5.56
     - 4
   * - ``fakeregfile_128x64``
     - 3
     - 3.34
     - 4

The grade's top is laid out again, and its grid for the bump map is drawn in the grid stage rather than as an ECO on a routed top (``flow/fagaras_stu/grid.tcl``, upper grid ``bumps``). It may therefore place V7 arrays wherever a net's M7 and M8 straps cross. M7 keeps its straps and centres, so each slice is fed at the same M7 crossings as before.

.. list-table:: Upper grid of the top, by release
   :header-rows: 1

   * - Layer
     - Release 1.2
     - Release 2.0
   * - M9
     - 2.0 um straps, a pair every 8 um under the bump columns, 25% a net
     - the same straps, which are the supply pins, in the shapes of release 1.2
   * - M8
     - the 1.0 straps widened to 2.0 um and one more between each pair, 27.8% a net
     - 2.0 um straps 1.0 um apart, one every 3 um with the nets in turn, 33.3% a net (about 32.6% with the ends trimmed)
   * - V8
     - 17 by 18 cuts at a pitch of 0.114 um, 940 arrays on VDD and 966 on VSS
     - the same arrays, 1,100 and 1,176
   * - V7
     - 21 by 7 cuts under the 1.0 M8 straps only, 522 and 496
     - 26 by 7 cuts at each crossing of a net's M7 and M8 straps, 926 and 896
   * - M7
     - 0.544 um straps, the kit's widest, a pair every 10.8 um
     - the same on the same centres, the VSS straps starting 0.099 um lower to reach the lowest M8 strap
   * - M6 and below
     - those of release 1.0
     - the same

Supply metal takes 14.0% of the M7 tracks in both releases. Fed at the 81 bumps at release 1.2's power, the sign-off command's drop analysis, run on the new DEF with all else as in release 1.2, reads 1.50% on VDD and 1.37% on VSS, against 1.77% and 1.66% for the 1.2 grid. At 11% more power that is about 1.67% and 1.52%, within the top's 2.0%. The router's analysis, which reads about half of the sign-off figure (section Drop budget), gives the share of each layer.

.. list-table:: Worst VDD drop fed at the bumps at release 1.2's power, router's analysis
   :header-rows: 1

   * - Case
     - Release 1.2 grid
     - Release 2.0 grid
   * - as drawn
     - 0.86%
     - 0.76%
   * - M9 ideal
     - 0.64%
     - 0.62%
   * - M8 ideal
     - 0.69%
     - 0.60%
   * - M7 ideal
     - 0.81%
     - 0.74%
   * - V7 and V8 ideal
     - 0.82%
     - 0.72%
   * - M8 and M9 ideal
     - 0.54%
     - 0.53%
   * - M7 to M9 ideal
     -
     - 0.52%

With M7 to M9 ideal the new grid still reads 0.52%, and the rest lies below M7. The worst VDD point is a small inverter on a short M1 and M2 rail stub east of the halo of the link B template table, fed through one M2 to M5 via stack that the upper grid cannot reach. Denser M5 straps there lowered that point but not the sign-off figure, and were left out. The signed-off drops of both levels are in runs/g1250_1.rst and the README.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` must run at least twice as fast as ``reg_clk``, and at 800 ps against 5 ns the ratio is 6.25 (5.6 at 888.9 ps). The register port crossings stay bounded to one ``clk`` period, which the constraints take from the grade and which is now 800 ps.

A core reset must be long enough for its synchronizers and must last two ``reg_clk`` periods (10 ns) for the register port (section Minimum length). At 888.9 ps that gave 12 ``clk`` cycles. At 800 ps, 12 cycles last only 9.6 ns, so the grade's minimum is 13 cycles (10.4 ns), as Interface, section Resets, gives. The locked testbench's shortest core reset is 12 cycles of the run's period, under that minimum at 800 ps (Design review, finding F1). The grade therefore has a reset test of its own (``tests/fagaras_stu_grade_reset_tb.sv``). For six kinds of register access (a write and a read of a slice table and of a top table, and reads of a ``RESULT`` register), it applies a 13-cycle ``rst_n`` alone, a 4-cycle ``reg_rst_n`` alone and both together at every ``clk`` cycle of the transfer, until four ``reg_clk`` cycles after ``reg_ack`` falls, with an access in the first cycle after each reset. The overlap of the two resets moves on by one step with each seed, so the eight random starts and the unknown start together take every overlap at every cycle. Further cases abandon a command held in a slice with ``reg_rst_n`` and then reset the core while it is still held, reset the core around the acknowledge of a slice table write with a header offered right after, and release ``rst_n`` up to 40 ns after ``reg_rst_n`` at power-up with an access in the first cycle. ``make grade-reset`` runs it on the RTL and ``make grade-reset-netlist`` on the final netlists of both levels. On the RTL a run has 2,087 cases (1,919 in the 1.125 GHz grade) and takes 1 to 3 s.

An access that meets a core reset must be performed exactly once, and the test sees a repeat wherever headers change the data between the two. Slice table writes and reads are therefore swept a second time on a word of the counter file, while split headers of one handle in that word enter the slice every five cycles, from before the access until after the first access after the resets. Each header gives one copy. The sequence numbers of the copies must climb by one from the old count of the handle's lane and, once the write is performed, from the written value, with gaps only where a core reset lost headers. The written value lies at least 1,024 above the old count, so a write performed twice shows as a number that comes again. A copy that left before ``reg_req`` rose must carry the old count, and a header taken after ``reg_ack`` rose the written one. A counter read must count every copy that left before its ``reg_req`` rose and no header taken after its ``reg_ack`` rose, so a read that is performed again after the reset is seen when its acknowledge rose before the repeat. After each case the word is read back against the last copy. An answer or read data that a slice loses to the reset shows only where the reset takes effect in the one cycle that it loads, so the counter writes and the slice ``RESULT`` reads meet ``rst_n`` alone at four points of each ``clk`` cycle.

The test finds the grade from a header without an R-TAG that meets a merge entry. In the 1.25 GHz grade it leaves unchanged as role 3 and ``INFO`` bit 8 must read 1, and in the 1.125 GHz grade it leaves as a rebuilt merge copy and the bit must read 0. In the 1.25 GHz grade the slice ``RESULT`` reads are swept a second time as clears of a set bit 8. After the clear and the first access after the resets, a header that meets the merge entry must leave the bit set. Without it, the bit must read 0 once the clear or a core reset has been performed. A clear performed twice cannot be seen, because the core reset clears the bit itself and a repeated clear reaches the slice four ``clk`` cycles after the core leaves reset (five for slices 2 and 3), before the first header taken after the reset has been looked up.

``make grade-reset-bad`` expects every run to fail on nine patched copies of the RTL. Six undo the rule that an access is performed once, and three leave a reset term of the register side out.

.. list-table:: Bad copies of the grade reset test
   :header-rows: 1

   * - Patched copy
     - First failure
   * - configuration master as before the answers were kept, with ``busy`` and ``ack`` cleared by the core reset
     - a counter write performed twice repeats a sequence number
   * - master loads ``busy`` with ``ack`` alone during the core reset
     - a reset that ends in the cycle after the request fell leaves ``busy`` set, and the next access is never acknowledged
   * - a slice's ``performed`` cleared by the core reset
     - a counter write performed twice repeats a sequence number
   * - a slice's ``ack`` cleared by the core reset
     - a counter write performed twice repeats a sequence number
   * - a slice's read data cleared by the core reset
     - a ``RESULT`` read answered as the reset takes effect returns 0
   * - the near slice's copy of the far slice's ``ack`` cleared by the core reset
     - a counter write to slice 2 or 3 performed twice repeats a sequence number
   * - the register side's request left out of the register port reset
     - the first access after ``reg_rst_n`` takes the answer of the abandoned one, and ``reg_ack`` is unknown at power-up in four states
   * - ``reg_ack`` driven without its gate
     - ``reg_ack`` stays high as ``reg_rst_n`` falls
   * - output stage of the ``reg_ack`` gate synchronizer without its asynchronous set
     - ``reg_ack`` stays high as ``reg_rst_n`` falls

Eleven other reset terms of the register port change nothing that a port or a register read can show, and their removal passes the test in two states. The register side's ``acked``, the first stage of the ``reg_ack`` gate synchronizer, the master's ``west_valid``, ``east_valid`` and ``top_request``, a slice's registered request and the valid of its configuration station are cleared within the reset by registers that the same reset clears. The master's ``start`` issues a command that the reset cleared a second time in the cycle after the first, and the target performs it once or repeats it with the same data. Three show only as unknown values in the four-state run: the settle count of the register side, the top's pending template access, and a slice's held command. Without its reset the held command is performed during the core reset and answered through it, which no port or read can tell from a command performed after the reset. A reset added back to the top target's ``finished`` or ``ack`` is not seen either, because a template access performed twice writes the same staged data or reads a table that only register writes change. The master drops an answer that arrives during the core reset after its request fell, which matters only with fewer than four ``clk`` edges in a ``reg_clk`` period, and the test runs at 6.25.

Scan shift stays at 100 MHz in the ``shift`` mode. In the ``func`` mode the paths from ``scan_in`` and to ``scan_out`` keep their multicycle of 11 ``clk`` cycles, which is 8.8 ns at 800 ps (9.8 ns at 888.9 ps) and still within the 10 ns shift period in which they are used.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

Added to the present CI, the grade's bench, mutants, coverage and early runs would take it from about 1,100 s to about 1,700 s (Design review, finding F4). ``make check`` therefore runs the mutation and coverage checks once, on the RTL that ships, which is release 1.1's, through the two configurations of release 2.0. The five configurations of releases 1.0 to 1.2 run the lock, design and bench checks only. The grade's slice goes through global placement with equivalence of its placed netlist and its early check, and the grade's top through its early check. The floorplan check runs on the grade, and the time of a CI run is in runs/g1250_1.rst.

With release 2.1, CI runs the lock and design checks on all nine configurations and the bench once for each RTL and testbench, through ``fagaras_stu`` for release 1.0 and ``fagaras_stu_1250_spares`` for the one that releases 1.1 to 2.1 share, since the bench check runs the design file's testbench alone, which both levels share. Coverage and mutants run through both configurations of 2.1, each in a sign-off run of its own, so that their testbench builds go side by side. The 2.1 slice is placed with its spares, and both 2.1 levels take their early checks. Each coverage build of the shared testbench takes about 26 minutes of one core, which keeps CI near 28 minutes (runs/spares_1.rst).

With release 2.2, CI runs the lock and design checks on all eleven configurations, and the bench once for each RTL and testbench: through ``fagaras_stu`` for release 1.0, through ``fagaras_stu_1250_spares`` for the RTL and locked testbench that releases 1.1 to 2.1 share, and through ``fagaras_stu_1250_eco3`` for release 2.2, whose sources change. Coverage and mutants run on the 2.2 RTL, through both 2.2 configurations, in place of 2.1's. The 1.1 RTL and its bench no longer change, and ``make signoff`` judges them in full at each release. The 2.2 model's tests run too. The layout part stays on the 2.1 slice, whose placement 2.2 keeps.

The simulator compiles the whole main ``initial`` block of the top bench, with every task it calls inlined at each call, as one function, which is most of each bench build. The 2.2 run placed there grew it from 286,869 to 338,197 lines, each build from about 19 to 33 minutes (47 with coverage), and CI to 2,917 s. The 2.2 bench patch therefore runs ``untagged_merge`` in an ``initial`` block of its own, which the main block starts and waits for, and its flag check in a process of its own, so that the main function stays at 287,045 lines and the new code compiles as separate functions beside it.

Spare cells (release 2.1)
-------------------------

Release 2.1 is the 1.25 GHz grade with spare cells at both levels, so that a logic fix found after the masks are made can be done in the metal layers alone. Its RTL, function, clocks, budgets, outlines, pin file, M9 supply pins and bump map are those of release 2.0, and it is judged by the same locked limits and testbench. ``make <target> RELEASE=2.1`` builds it in ``build/g1250_spares/``. The slice is laid out again from the slice netlist of release 2.0, which is the same synthesis, and the top is synthesized again against the views of the 2.1 slice. The sign-off configurations are ``stu_slice_1250_spares`` and ``fagaras_stu_1250_spares``. Each keeps the ports, pins, pin order and outline of release 2.0's final layout of its level in a frozen table, and holds no figure of the cells or nets.

Cluster mix
~~~~~~~~~~~

Every cluster holds the same 18 cells. The mix follows the fixes this block has needed and what a one-bit fix needs in general. The release 1.1 ECO added two inverters, a NAND, a NOR and three two-input selects at the path register (section Release 1.1 ECO). A select is an ``AO22`` with an inverter on its select line, so three ``AO22`` and two inverters make one such fix. An ``AOI22`` and an ``OAI22`` give an and-or or or-and term with its inversion, ``XOR2`` and ``XNOR2`` a compare or a parity bit, and the buffer a repeater for a moved net. Two scan flip-flops allow a pipeline bit or a small state change, and each cluster ties its own inputs and gives an ECO a constant of either value.

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Width (um)
   * - ``INVx1``
     - 2
     - 0.162
   * - ``BUFx2``
     - 1
     - 0.270
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 0.324
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.540
   * - ``AO22x1``
     - 3
     - 0.486
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 0.648
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 1.350
   * - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - 0.162

The cells add up to 8.748 um of row, 2.362 um² a cluster, packed into three rows of 3.294 um. Gates are x1 drives, which the design's own repair uses, rather than the xp cells that synthesis does not use. The flip-flops are the RVT scan flop of the design's registers, and the ties are LVT as in the design.

Gates are LVT, except in the clusters beside the paths that set the period, where an LVT gate and its wire would cost 30 to 40 ps that those paths do not have (Design review, finding H2). A cluster takes SLVT gates, which have the LVT footprint, when its centre lies within 12 um of the core's south edge (the port registers) or north edge (the feedthrough stations), or of the counter file (the counter stage) in the slice, and of the south edge (the port registers) in the top.

Placement and count
~~~~~~~~~~~~~~~~~~~

Every standard cell of a level, wherever it stands, must lie within 25 um (Manhattan, between cell centres) of a cluster, which holds every spare type. The clusters are placed by ``flow/spares.tcl`` in the place stage, after the floorplan's tap cells and the grid and before the port buffers and global placement. It samples the rows every 2 um along every fourth row, and places clusters greedily until every sample lies within 20 um of a cluster centre. At the first uncovered sample from the south, places toward the north and east are tried, and the one that leaves the fewest uncovered samples just above it is kept, so that clusters follow channels and strips along their length. A cluster stands at the free sites nearest its place, found by query over the rows, clear of macros, partitions, tap cells and (in the slice) the soft keep-outs at the SRAM pin faces. Clusters that others make redundant are then dropped. Half a cluster's extent and the sample pitch add less than 3.5 um to the 20 um, so every cell lies within 25 um of each spare type.

The top's channels and north strip hold repeaters and tie cells, so clusters stand there too (Design review, finding H3). The rows under the two template tables are a strip 2.16 um high that holds the skid and select logic of the west bytes of the ingress link. With a cluster in its middle, the select paths of those bytes to the dispatch registers read -87.8 ps at placement, against +63.7 ps in release 2.0 (runs/spares_1.rst). A cluster may therefore stand there only at the strip's two ends, at the die's west edge and east of the tables, which between them cover the strip.

.. list-table:: Spare clusters of release 2.1
   :header-rows: 1

   * - Level
     - Clusters
     - Where
     - SLVT clusters
     - Spare area
     - Share of the level's cell area
   * - ``stu_slice``
     - 18
     - over the logic and beside the macro columns
     - 7
     - 42.5 um²
     - 1.6%
   * - ``fagaras_stu``
     - 42
     - 23 in the south band, 9 in the centre channel, 6 in the row channel, 4 in the north strip
     - 7
     - 99.2 um²
     - 2.1%

Utilization at the floorplan stays that of release 2.0, since the spares come after it. With the spares it rises by 0.5 point in the slice and 1.0 point in the top, within the floorplan check's 1.5 points, which ``make check-floorplan`` and ``make check-floorplan-top`` now check with the spares as well.

.. list-table:: Utilization with and without the spares
   :header-rows: 1

   * - Level
     - Target
     - At floorplan
     - With the spares
   * - ``stu_slice``
     - 53% +/- 1.5
     - 53.0%
     - 53.5%
   * - ``fagaras_stu``, without the slices and channels
     - 48% +/- 1.5
     - 48.1%
     - 49.1%

Connections
~~~~~~~~~~~

The spares are placed ``FIXED`` and named ``spare_cNN_<cell>_<n>``, with the ties ``spare_cNN_tiehi`` and ``spare_cNN_tielo``. Every gate input and every flip-flop data input is on the net ``spare_cNN_low`` of its cluster's ``TIELO``, and the ``TIEHI`` output and every gate output are left open. Gates, ties and the tie nets are dont_touch, so placement, repair, the clock tree and fill never move, size or buffer them. The flip-flops are not dont_touch, because a dont_touch flip-flop stops the tree builder.

Each spare flip-flop's clock pin is put on the level's ungated ``clk`` before the tree is built, so the tree balances it like any other register and no register is left unclocked (Design review, finding H1). Its ``SE`` pin is on ``scan_en``.

The spare flip-flops are stitched into the scan chains in the base layout, with their data inputs tied (Design review, finding H4). The chain stitch takes every scan flop of ``clk`` by location, so the slice's eight chains hold 36 spare flip-flops among 5,131 and the top's 84 among its own registers. In shift mode they shift like any other chain flop, and ``make check-scan-slice`` and ``make check-scan-top`` flush every chain with them in it. An ECO that uses a spare flip-flop moves only its ``D`` input from the tie to the new logic and loads its ``QN``, which already feeds the next scan input. The chains, ``SE`` and the scan order then stay as they are, full scan survives, and the ECO reruns the scan shift simulation only to confirm it.

The RTL does not change. In functional mode a spare changes no output, since its outputs are open or feed only scan inputs, and the sign-off command's equivalence and RTL checks pass on the final netlists with no entry for the spares.

``make check-spares RELEASE=2.1`` reads each level's final DEF, netlist and database. It checks the count and mix of every cluster, that every spare is ``FIXED`` with the master, site and orientation of its insertion, the ties, the open outputs, the clock of every spare flip-flop back to ``clk`` through the tree's buffers, its place in a scan chain, the SLVT clusters against the rule above, dont_touch on the gates and ties and not on the flip-flops, and the largest distance from a functional cell to each spare type. Seven broken copies of the slice's DEF must fail first: one with a cluster removed, one with a spare input floating, one with a spare moved, one with a spare flip-flop's clock pin tied low, one with a spare sized, one with an SLVT cluster turned LVT and one with a spare output used.

Metal-only ECO (release 2.2)
----------------------------

Release 2.2 is release 2.1 with one functional change made in the metal layers alone, on the spare cells of the slice. A merge entry rebuilds only a header with a recognised R-TAG. A header without one is passed as for a not-valid entry and sets ``INFO`` bit 8 of its slice (Interface, sections Merge entries by release and Register port). Release 2.2 replaces 2.1 as the 1.25 GHz grade that ships, and releases 1.0 to 2.1 stay buildable as before. ``make <target> RELEASE=2.2`` judges it, and its layouts are built in ``build/g1250_eco3/``. The sign-off configurations are ``stu_slice_1250_eco3`` and ``fagaras_stu_1250_eco3``, which include the 1.25 GHz limits of their levels.

The RTL, model and testbench of 2.1 stay as they are. The changes are patches in ``eco3/`` (``rtl.patch``, ``model.patch``, ``bench.patch``), which ``make eco3-sources`` applies to a copy of the 2.1 sources in ``build/eco3/src``. The bench patch changes the model's merge rule and ``INFO`` map, the expected copies of the checks that held the old rule themselves, and adds the directed run ``untagged_merge``, the twelfth.

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

The entry's valid bit is cleared as the entry is registered into S5, where the read has about 400 ps to spare, rather than after S5, whose paths to the walker keep about 45 ps. Every later use of the entry then sees a not-valid entry, so no other logic changes. The same term, qualified by the S4 valid bit, sets the status register ``untagged_merge_seen`` in the slice's register target. It is reset by the core reset, cleared by a write of ``INFO`` with bit 8 set, and read as ``INFO`` bit 8. A set and a clear in one cycle leave it set.

Synthesized as release 2.1 was, the patched RTL takes 10,515 cells against 10,501, and 5,096 registers against 5,095. Its gates are not those of the routed netlist, which repair and sizing have changed, so it serves to find the changed cones: the next state of ``s5_entry[63]``, the new register, and the next state of ``read_data[8]``. The proof of the ECO netlist against the patched RTL shows that no other register needed a change.

Spares taken
~~~~~~~~~~~~

The ECO stage (``flow/stu_slice/eco3.tcl``, ``make eco3-slice``) writes the patch onto the routed 2.1 slice in terms of its registers' pins and of three decode nets of its register read path, which it names. Each gate takes the free spare of its kind nearest the middle of the cells it joins, and the status register takes the spare flip-flop nearest the translate stage. The redundancy tag arrives last, about 835 ps into the 800 ps cycle plus the capture clock's latency, so it passes through one gate alone on each path: the ``AO22`` that gives the new valid bit and the ``OAI22`` that gives the status register's next state. The flip-flops give only ``QN``, so the patch works on inverted register outputs, and the reset comes from the branch of its buffer tree nearest the status flip-flop.

.. list-table:: Spares taken by the ECO (build/g1250_eco3/stu_slice/5_eco/eco_spares.tsv)
   :header-rows: 1

   * - Spare
     - Cell
     - Function
     - New net
     - Joins, distance (um)
   * - ``spare_c10_inv_0``
     - ``INVx1_ASAP7_75t_L``
     - inverted role bit 0 of the entry read
     - ``eco3_role0_n``
     - ``s5_entry[61]``, 7.72
   * - ``spare_c10_nand2_0``
     - ``NAND2x1_ASAP7_75t_L``
     - not role 2
     - ``eco3_not_merge``
     - ``s5_entry[62]``, 8.51
   * - ``spare_c09_ao22_2``
     - ``AO22x1_ASAP7_75t_L``
     - valid and (tag or not role 2), to ``s5_entry[63]`` D
     - ``eco3_valid_next``
     - ``_12821_``, 9.04
   * - ``spare_c09_ao22_1``
     - ``AO22x1_ASAP7_75t_L``
     - S4 valid and entry valid
     - ``eco3_issued_valid``
     - ``_12821_``, 8.56
   * - ``spare_c09_nor2_1``
     - ``NOR2x1_ASAP7_75t_L``
     - not role bit 0 and not reset
     - ``eco3_not_role0_reset``
     - ``_12819_``, 9.72
   * - ``spare_c09_ao22_0``
     - ``AO22x1_ASAP7_75t_L``
     - role 2 and not reset
     - ``eco3_merge_role``
     - ``_12820_``, 7.21
   * - ``spare_c09_nand2_0``
     - ``NAND2x1_ASAP7_75t_L``
     - no set but for the tag
     - ``eco3_not_set_early``
     - ``_12820_``, 8.32
   * - ``spare_c09_oai22_0``
     - ``OAI22x1_ASAP7_75t_L``
     - next state of the status register
     - ``eco3_seen_next``
     - ``_14620_``, 15.44
   * - ``spare_c09_dff_1``
     - ``SDFHx1_ASAP7_75t_R``
     - the status register, ``QN`` on its scan net
     - (``spare_c09_dff_1_scan`` loaded)
     - ``_14620_``, 15.90
   * - ``spare_c09_inv_1``
     - ``INVx1_ASAP7_75t_L``
     - the status bit
     - ``eco3_seen``
     - ``remap3421``, 12.39
   * - ``spare_c10_nor2_1``
     - ``NOR2x1_ASAP7_75t_L``
     - address 9
     - ``eco3_info_write_address``
     - ``_14491_``, 10.26
   * - ``spare_c10_nor2_0``
     - ``NOR2x1_ASAP7_75t_L``
     - request and write
     - ``eco3_info_write``
     - ``_15307_``, 9.29
   * - ``spare_c10_ao22_2``
     - ``AO22x1_ASAP7_75t_L``
     - write of ``INFO``
     - ``eco3_info_write_enable``
     - ``_15307_``, 10.07
   * - ``spare_c11_nand2_1``
     - ``NAND2x1_ASAP7_75t_L``
     - no clear (data bit 8)
     - ``eco3_info_clear_n``
     - ``_13375_``, 1.54
   * - ``spare_c10_nand2_1``
     - ``NAND2x1_ASAP7_75t_L``
     - not (set and no clear)
     - ``eco3_keep_n``
     - ``_14620_``, 1.40
   * - ``spare_c09_nand2_1``
     - ``NAND2x1_ASAP7_75t_L``
     - not (``INFO`` read and status)
     - ``eco3_info_read_seen_n``
     - ``remap3421``, 11.66
   * - ``spare_c10_ao22_1``
     - ``AO22x1_ASAP7_75t_L``
     - read terms of ``read_data[8]`` with ``INFO`` bit 8, to its reset gate
     - ``eco3_read8_terms``
     - ``rebuffer1851``, 8.05

Seventeen spares of three clusters are taken: 16 gates, all LVT, since every path through them closes with at least 52.7 ps of setup slack at SS, and one flip-flop. No cell is added, removed, moved or resized. The stage clears dont_touch only on the spares it takes, and the finishing step sets it again on every other spare, since the database is read back from DEF (below).

The status flip-flop
~~~~~~~~~~~~~~~~~~~~

The spare flip-flop keeps its clock on ``clk``, its ``SE`` on ``scan_en`` and its place in its scan chain, since its ``QN`` net already feeds the next flop's scan input. Only its ``D`` moves, from the cluster's tie to the new logic, and ``QN`` now also feeds the status bit's inverter. In shift mode it shifts like every chain flop, and in capture it takes the new logic, so the chains, their order and their length are those of 2.1. The reset is a gate on ``D``, as in every scan flop of the kit.

The flip-flop keeps its spare's name, ``spare_c09_dff_1``, since a renamed instance would count as a cell removed and one added. The sign-off command's equivalence and RTL checks pair registers by behaviour as well as by name, and pair it with the RTL register ``u_config.untagged_merge_seen`` with no entry in the configuration.

Routing of the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router, run on the routed database, also moves neighbouring wires and clock trunks, and can stop on nets that were not touched (Design review, finding J3). The ECO therefore routes the changed nets alone:

1. ``5_eco``: the connected database. Every net whose pins changed loses its wires: the 14 new nets, the 13 nets of the 2.1 netlist that a spare taps or whose pin moves, the scan net of the status flop, and the tie nets of the three clusters, 33 in all (``eco_nets.txt``). Single-pin remains are left without wires.
2. ``5_eco_route``: a scratch design read from that DEF, in which every other net is made special, its wires kept as fixed shapes. Global and detailed routing then route the 33 nets alone, with every other wire as an obstruction.
3. The new wiring of the 33 nets is spliced into the connected DEF (``flow/splice_nets.py``), which is read back as the routed database (``5_route``). The router's checks of opens and dead ends by metal alone (``wiring_faults``) pass on it.

The finishing and view steps of 2.1 then run on it unchanged. The fill is that of 2.1, since no cell moved. ``make check-eco-wires`` compares the 2.1 and 2.2 final DEFs net by net and fails on any net outside the list whose wiring or pins differ.

.. list-table:: ECO targets of the slice
   :header-rows: 1

   * - Figure
     - At most
     - Reason
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - 40
     - each of the 17 spares gives at most one new or moved net (17), taps at most one net of 2.1 that no other spare taps (17), and frees pins of the tie net of its cluster, with at most six clusters taken (6)

The top has no frozen table and no ECO targets (Design review, finding J2). ``make check-top-unchanged RELEASE=2.2`` holds its DEF, netlist and parasitics equal to release 2.1's and its GDS equal outside the slices. The slice's abstract lists the same pins and obstructions as 2.1's, with the supply pins first since the database was read back from DEF, so ``make eco3-top`` compares the two by pin rather than by byte.

Equivalence
~~~~~~~~~~~

The final ECO netlist is proved equal to the patched RTL by the sign-off command's ``equiv`` (against the patched RTL's synthesis) and ``rtl`` checks. ``make eco3-equiv-slice`` proves it again with the equivalence tool, with the core reset named so that the status register is paired with its RTL register by behaviour, and shows that the 2.1 netlist differs from the patched RTL.

Releases 1.3 and 2.3
--------------------

Both grades that ship are built again from synthesis on the RTL of section Resets, in which a register access that meets a core reset is performed exactly once. The RTL of each grade is the tree with patches applied by make: ``eco/`` (VLAN action 3) for both, and ``eco3/`` (merge entries without an R-TAG, ``INFO`` bit 8) for the 1.25 GHz grade as well. Release 1.3 is laid out at 888.9 ps with the scripts of release 2.0, and release 2.3 at 800 ps with those of release 2.1 and its spare cells. The top's upper grid is drawn for the bump map at the grid stage in both, so the supply pins, like the outline, pins and pin order, are the same in both grades. Each grade's own settings are in ``flow/stu_slice/grade_1125.tcl``, ``grade_1250.tcl`` and their counterparts for the top, and the constraints take the period from the grade.

.. list-table:: Builds of the two grades
   :header-rows: 1

   * - Release
     - ``make`` variable
     - Sources
     - Layouts
     - Sign-off configurations
   * - 1.3, 1.125 GHz
     - ``RELEASE=1.3`` (the default)
     - ``build/eco1/src``
     - ``build/g1125``
     - ``stu_slice``, ``fagaras_stu``
   * - 2.3, 1.25 GHz
     - ``RELEASE=2.3``
     - ``build/eco3/src``
     - ``build/g1250_spares``
     - ``stu_slice_1250``, ``fagaras_stu_1250``

The configurations of release 1.3 hold the ports, pins, pin order and outline of each level to the final layouts of release 2.3 with a frozen table, so that a chip can take either grade in the same place. Neither grade has an ECO or ECO goals. The sections above on releases 1.1 to 2.2 give how those releases were made. Their ECO stages, configurations and make targets stay in the tree outside the build, and run at the commits that the README names.

Both releases take the same own checks: those of release 2.1, the counter write test of section Resets (``make counter-reset`` and its bad copy) and the reset test of section 1.25 GHz grade, which runs at the grade's period. Release 2.3 adds ``check-spares``. CI runs the lock and design checks on the four configurations, the bench on each grade's RTL and testbench, and coverage and mutants on release 2.3, whose slice goes through global placement with its spares.
