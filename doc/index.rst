FAGARAS-STU documents
=====================

FAGARAS-STU is the 802.1CB stream split and merge translation unit between the parser and the queue manager of a 24-port bridge.

.. list-table::
   :header-rows: 1

   * - Document
     - Content
   * - `Interface <interface.rst>`_
     - ports, link word, tables, translation, merge entries by release, register map, order and rate, resets, slice ports
   * - `Plan <plan.rst>`_
     - levels and macros, units, pipeline, flow control, counter pipeline, table access ordering, register port crossing, resets, clocking and test, floorplan, budgets, verification, the releases after 1.0, the 1.25 GHz grade, its spare cells, its metal-only ECO, and the builds of releases 1.3 and 2.3
   * - `Design review <design_review.rst>`_
     - faults found in the plan, their fixes and the runs that cover them
   * - `Bus plan <bus_plan.rst>`_
     - each slice bus of release 1.3 with its stations, feedthroughs, routed wire length per layer at both levels, and its worst flat slack and margin
   * - `Bus plan of the 1.25 GHz grade <bus_plan_1250.rst>`_
     - the same for release 2.3, timed at 800 ps
   * - `Integration <integration.rst>`_
     - outline, pins, supply, clocks, resets, scan, port budgets and hand-off views for the chip
