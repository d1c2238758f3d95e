FAGARAS-STU documents
=====================

FAGARAS-STU is the 802.1CB stream split and merge translation unit between the parser and the queue manager of a 24-port bridge.

.. list-table::
   :header-rows: 1

   * - Document
     - Content
   * - `Interface <interface.rst>`_
     - ports, link word, tables, translation, register map, order and rate, resets, slice ports
   * - `Plan <plan.rst>`_
     - levels and macros, units, pipeline, flow control, counter pipeline, table access ordering, register port crossing, resets, clocking and test, floorplan, budgets, verification
   * - `Design review <design_review.rst>`_
     - faults found in the plan, their fixes and the runs that cover them
   * - `Bus plan <bus_plan.rst>`_
     - each slice bus with its stations, feedthroughs, routed wire length per layer at both levels, and its worst flat slack and margin
   * - `Integration <integration.rst>`_
     - outline, pins, supply, clocks, resets, scan, port budgets and hand-off views for the chip
