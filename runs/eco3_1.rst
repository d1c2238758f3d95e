Release 2.2: the metal-only ECO on the spares of the 2.1 slice
==============================================================

The ECO stage (``make eco3-slice``) reads the routed 2.1 slice, connects spares, routes the changed nets in a scratch design with every other net held, and reads the result back as the routed database. Each attempt takes about 10 s, so the patch was judged at that stage, on extracted wires, by the paths through every spare it takes. Four attempts were needed, the first three stopped on the paths below. All four are in this working build, with 8 layout threads.

Attempts
--------

.. list-table:: Setup at SS after the ECO stage (2.1: +43.6 ps at the same stage)
   :header-rows: 1

   * - Attempt
     - Where the change sits
     - Spares
     - Worst setup
     - Worst path
   * - 1
     - valid bit gated after S5, the loads of its inverter moved to a ``NOR2``
     - 14
     - -12.8 ps
     - ``s5_redundancy_tag`` through three spares (110 ps) to the walker entry's clock gate enable
   * - 2
     - valid bit gated ahead of S5; status flop beside the register target
     - 15
     - -32.3 ps
     - ``s4_header[121]`` through the tag compare (836 ps) and four spares (155 ps) to the status flop
   * - 3
     - status flop beside the translate stage, the tag into the last gate of the status logic
     - 17
     - +17.0 ps
     - the tag through ``NOR2``, ``NAND2`` and ``AO22`` (95 ps) into ``s5_entry[63]``
   * - 4
     - the tag into the last gate (``AO22``) of the valid bit too
     - 17
     - +42.5 ps
     - not through a spare: the least slack through a spare is +52.7 ps

In attempt 1 the valid bit's loads lost their ``INVx1`` driver to a chain of three spare gates, whose last, a ``NOR2x1``, drove the four loads with a 49 ps rise. The path out of S5 to the walker's clock gates had 43.6 ps in 2.1 and lost 56 ps. The read of the entry into S5, by contrast, has 395 ps to spare, so attempt 2 clears the valid bit on its way into S5, where nothing after S5 changes.

The redundancy tag is the last input to arrive: the compare of the S4 window ends 836.8 ps after the edge, against a capture at about 958 ps. In attempt 2 it passed four gates and a wire from the translate stage to a flop beside the register target (-32.3 ps). Attempt 3 takes the spare flop of the translate stage's cluster and rewrites the status register's next state so that the tag enters the last gate alone:

``seen' = !((tag | !(s4_valid & valid & role == 2 & !rst)) & (rst | !(seen & !clear)))``

which is one ``OAI22``. The valid bit's own path then became the worst (+17.0 ps), with the tag through a ``NOR2``, a ``NAND2`` and an ``AO22``. Attempt 4 writes it as ``valid & tag | valid & !(role == 2)``, one ``AO22`` with the tag on one input, and closes with the worst setup path of the slice untouched by the ECO (+42.5 ps, against +43.6 ps at the same stage of 2.1).

::

    design stu_slice
    setup_wns_slow_ps 42.5
    hold_wns_slow_ps 20.5
    setup_wns_fast_ps 150.5
    hold_wns_fast_ps 9.9
    eco_spares_taken 17
    wiring_faults 0
    router_violations 0

Every spare gate stayed LVT: the nearest clusters (``spare_c09``, ``spare_c10``, ``spare_c11``) are LVT, and no path through a spare needs SLVT. The least hold slack through a spare is +19.8 ps at FF, from the status flop's ``QN`` to the next scan input, with ``scan_en`` low.

Routing
-------

.. image:: eco3_1_slice.png
   :width: 160

The picture is the 2.2 slice, 77.9 by 131.5 um, drawn by ``make picture-eco3-spares``: the 17 spares taken are magenta in white frames, in the clusters ``spare_c09`` (centre at x = 52.6 um, y = 63.0 um), ``spare_c10`` (58.1, 73.8) and ``spare_c11`` (44.8, 83.8), and the wires of the 33 rerouted nets are white. The long wires belong to nets of 2.1 that a spare taps, which are routed again whole: the register target's request, write and data bit 8 flops, whose nets run to the stage registers and the queue, and the reset branch.

The 33 changed nets were routed in 1.2 s in the scratch design, with no violation, and spliced back. ``check_wiring`` finds no open or dead end. The sign-off command's frozen check passed with ``base_layers``, ``placement`` and ``clock_tree`` kept.

Two things did not work as first written. ``read_def -incremental`` reads a DEF's components but ignores its wiring, so the routed nets go back by reading the whole spliced DEF into a new database. That database lists the supply pins first, so the abstract LEF of the ECO slice differs from 2.1's in order alone; ``make eco3-top`` compares the two pin by pin (``flow/same_abstract.py``), with a bad case of one supply strap moved. A procedure added to the router's hook file changed the inputs of every layout stage of 1.0 to 2.1 and started the 2.1 top's placement again; the ECO's check now has a hook file of its own, and the 2.1 folders were put back from the clean run of 5b48a0f, which they equal.

Equivalence
-----------

The sign-off command's ``equiv`` paired the spare flop with the RTL register ``u_config.untagged_merge_seen`` and proved the ECO netlist equal to the patched RTL's synthesis, with no open point. The equivalence tool found no partner for it by behaviour, with or without the core reset named (exit 2, and a search still open after 13 minutes), and proves the netlist equal in 25 s once a copy gives the flop its RTL register's name (``make eco3-equiv-slice``). The 2.1 netlist against the patched RTL differs: "the designs differ at copy_data[100] in frame 14".

The least flat hold margin
--------------------------

The least flat hold margin at a slice pin, 0.0 ps at SS in 2.1 at ``u_slice1/pass_da_index[5]``, is the margin of the slice's own output budget there, not a hold slack. ``flow/flat_check.py`` takes the pin's earliest arrival in the flat run and counts it, as the slice's own constraints do, against the latest clock arrival at the slice's registers plus the 8 ps hold uncertainty, and the budget's minimum of 0 ps. The pin is driven from the copy feedthrough's station register: ``u_copy_station.data_out[261]`` (``QN``), an ``INVx1`` and the output buffer ``output1208``. Its earliest change reaches the pin 371.79 ps after the edge at SS, and the latest clock at the slice's registers arrives at 363.81 ps, so the pin changes 7.98 ps after that clock, within 0.02 ps of the 8 ps that the budget asks for. Hold at the register that takes the pin in the top, through the top's wire and the next slice, has 80.7 ps at SS and 31.5 ps at FF.

The ECO does not touch that path. In 2.2 the pin's earliest arrival is the same, 371.79 ps, and the latest clock arrival 364.39 ps, 0.58 ps later. The ECO moved no clock wire, and the difference was not traced further. That leaves 0.6 ps at SS and 2.3 ps at FF (``make flat-timing RELEASE=2.2``). No spare buffer was needed.

::

    func  slow output early least margin     0.6 ps at u_slice1/pass_da_index[5]
    func  fast output early least margin     2.3 ps at u_slice1/pass_da_index[5]
    func  slow input  late  least margin    42.0 ps at u_slice1/hdr_data[247]
    PASS flat setup: met in 4 runs
    PASS flat hold: met in 4 runs
    PASS flat budgets: 33008 arrivals and requirements within the slice's budgets, 7096 untimed pins (tied, open or held)
