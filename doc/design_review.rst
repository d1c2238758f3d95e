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
     - ``counters``, and the counter model of Plan, section Model check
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
