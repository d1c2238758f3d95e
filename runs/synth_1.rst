First synthesis and the input queue depth
=========================================

Both levels were synthesized at full size at the slow corner (SS Liberty, LVT, RVT and SLVT allowed) from the RTL at commit 915684c, with the slice synthesized alone and the top with the slice as a black box. The slice was synthesized at three input queue depths to set ``INPUT_QUEUE_DEPTH``, the one sizing parameter. Counts include the macros and clock gates. Timing is the synthesis estimate with ideal clocks, before placement.

.. list-table:: Slice cell counts against the specification's estimate of 22,000
   :header-rows: 1

   * - ``INPUT_QUEUE_DEPTH``
     - Cells
     - Without buffers and ties
     - Registers
   * - 2
     - 8,097
     - 8,088
     - 3,757
   * - 4 (planned)
     - 9,089
     - 9,080
     - 4,204
   * - 8
     - 10,381
     - 10,372
     - 5,095

Depth 8 is the top of the accepted range and comes nearest to 22,000, so the package now sets it. The slice still holds less than half of the estimate. The estimate assumed far more logic in the rewriter and the tables' access paths than the design needs, and nothing is added to reach it. The top's own logic came to 16,235 cells (16,233 without ties) against its estimate of 16,000, of which 7,806 are registers, mostly the four egress buffers and the skid buffers.

.. list-table:: Other figures at depth 8
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - SLVT share of cells
     - 1.6%
     - 0.7%
   * - worst slack, synthesis estimate
     - +6 ps
     - +9 ps, with the slice's slow view

The slice's worst path runs from ``u_translate.s5_header[7]`` through the counter forwarding compare and a fan-out of 64 to the counter file's write data. The top's runs from an egress buffer's read pointer through the link arbiter's head selection to the template memory address of link A. Both are followed through placement in the placement records.
