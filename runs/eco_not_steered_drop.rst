Not-steered drop: a functional ECO on release 1.3's routed top
==============================================================

Release 1.4 adds MISS_ACTION bit 13, which drops every header that is not steered, and ID revision 2 (Barletta-RSE specification, section Not-steered drop). The change is built on release 1.3's routed top as make rebuilds it from commit 193c1d1's files (routed DEF MD5 db01c74f, ``top_route_20``). The run ``top_eco_1`` is ``make eco-not_steered_drop`` at commit b3f2076 on that top (routed DEF MD5 83fc5a31); an empty build folder at commit 52cc48c rebuilt the shard (da7d757e), release 1.3's top (db01c74f) and the changed top (83fc5a31) byte for byte (the GDS is not compared by its MD5, since its header holds the date it was written). ``top_eco_signoff_1`` was the first whole sign-off of the changed top, without ``--record``, before the pending row of its IR item was written; ``top_eco_signoff_2`` is ``signoff run signoff/rse_top_not_steered_drop.toml --record`` on the rebuilt layout after the shard's own sign-off on it (``shard_signoff_8``, SIGNOFF PASS, its recorded figures equal to ``shard_signoff_7``'s line for line), and ``top_eco_checks_2`` the project's own checks of the changed top (the targets of ``make checks-rse_top_not_steered_drop`` with the proof of ``make eco-equivalence-not_steered_drop``). Release 1.3's top was signed off again beside it (``top_signoff_10``) under the configuration that the two tops now share.

Netlist change
--------------

The patched copy of the sources synthesizes to a netlist whose cell and net names differ from release 1.3's almost everywhere (its own numbering), so the change is found by function. Every register's data input, every output and every macro input of the two netlists are compared with the registers, ports and macro outputs as shared inputs: 7,420 points, of which one differed on the random patterns (``miss_drop15``) and three more were found by the SAT solver to differ on an input that the patterns had not met (``csr_rdata[0]``, ``csr_rdata[1]``, ``acc_rdata[13]``, each behind a 16-bit address decode). The other 7,416 were proved equal. One register is new.

.. list-table:: New cells, in the order of the patch
   :header-rows: 1
   :widths: 22 20 58

   * - cell
     - kind
     - what it does
   * - ``eco_nsd_1`` to ``eco_nsd_3``
     - INVx1, AND4x1, AO32x1
     - ``csr_rdata[0]``'s new input: the ID read's term without its bit 0 (ID 0x52534502), copied from the new netlist down to nets that the routed top has
   * - ``eco_nsd_4``
     - AO21x1
     - ``csr_rdata[1]``'s new input: the old read data or'ed with the ID read's term
   * - ``eco_nsd_5``
     - INVx1
     - ``read_select_q[1]``, the MISS_ACTION read select, from the complement that the routed top carries (``net3042``)
   * - ``eco_nsd_6``
     - INVx1
     - the new register's value, from its QN
   * - ``eco_nsd_7``
     - AO31x2
     - ``acc_rdata[13]``'s new input: its old input (``u_maint/_1718_``) or the new register's value where a register read is answered (``net7933``) and MISS_ACTION is selected
   * - ``eco_nsd_8``
     - AO21x1
     - ``miss_drop15``'s new input: its old input (``u_rules/_163_``) or the new register's value where the header was not looked up (``u_merge/_0308_``, the complement of ``lookup14``)
   * - ``eco_nsd_9``, ``eco_nsd_10``
     - NAND2x1, AO32x1
     - the new register's input: bit 13 of the write data on a MISS_ACTION write, else its value, cleared by the core reset
   * - ``u_maint/drop_not_steered$_SDFFE_PP0P_``
     - SDFHx1
     - the new register, the same cell as ``miss_drop``'s
   * - ``eco_nsd_scan_inverter``
     - INVx1
     - the hop from the new register to the next flop of its chain, so that chain 3 keeps its sense

Where a changed register's new input is its old one or'ed with the new register's value under a condition, the patch looks for that condition among the inputs beside the new value in the new netlist that the routed top also carries, and proves the whole input with the SAT solver before it uses one AO21 or AO31 cell. The first version of the patch copied the read mux of ``acc_rdata[13]`` whole, 13 cells, because the new synthesis groups the 28 read terms differently from the old one and every gate up that tree is new; it also took 20 logic cells where the final patch takes 10.

The old inputs of ``csr_rdata[0]`` and ``csr_rdata[1]`` now drive nothing; their gates stay in place, since no cell may be removed. Flat timing counts two more drivers without parasitics than on release 1.3 (3,281 against 3,279), which are those two.

Where the new cells stand
-------------------------

Each cell goes to the mean place of the standing cells on its nets, and the new register beside ``miss_drop``. The filler and decap cells within 3 um along the row and two rows up and down of each target are cleared (286), the new cells are legalized with every other cell locked, and the rows are filled again.

.. list-table:: Places, um
   :header-rows: 1
   :widths: 50 50

   * - cells
     - place
   * - ``eco_nsd_1`` to ``eco_nsd_4``, beside the register port's answer registers
     - x 264.7 to 266.0, y 22.4 to 28.4
   * - ``eco_nsd_7``, ``eco_nsd_9``
     - (292.6, 29.7), (306.6, 28.4)
   * - the new register, its scan inverter, ``eco_nsd_5``, ``eco_nsd_6``, ``eco_nsd_8``, ``eco_nsd_10``, beside ``miss_drop`` (324.1, 35.9) and ``miss_drop15`` (332.4, 32.1)
     - x 317.5 to 325.8, y 33.5 to 44.8

The new register is clocked by ``clknet_leaf_55_clk``, ``miss_drop``'s leaf, and takes its scan enable from ``net8120`` as ``miss_drop`` does. Its chain runs ``miss_drop`` → new register → inverter → ``result_entry[8]``, which took ``miss_drop``'s QN before. No hold padding was needed: the new register's scan input holds by 37.2 ps at FF and the next flop's by 36.6 ps.

.. image:: ../doc/images/rse_top_not_steered_drop.png
   :width: 700
   :alt: The new cells (highlighted) and their nets in the routed top, x 260 to 330 um, y 18 to 49 um

Frozen figures
--------------

.. list-table:: Sign-off frozen and goals, ``top_eco_signoff_2``
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - goal
   * - cells added
     - 12
     - at most 30
   * - cells removed
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - at most 10
   * - nets rerouted
     - 47
     - recorded
   * - kept: ports, pins, pin order, outline, placement, clock tree
     - all 7 items pass
     - the new register alone changes the clock tree (``except``)

The patch reroutes 37 nets: the new cells' nets and the nets whose pins changed. The detailed router moved wires of 10 nets more beside them, which sign-off counts as rerouted. It ended with no violation.

Timing of the changed endpoints
-------------------------------

From the flow's extraction of each layout (``make timing-eco-not_steered_drop``), slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - endpoint
     - setup SS, 1.3
     - setup SS, 1.4
     - hold FF, 1.3
     - hold FF, 1.4
   * - ``u_csr/csr_rdata[0]/D``
     - 642.1
     - 629.4
     - 57.4
     - 57.6
   * - ``u_csr/csr_rdata[1]/D``
     - 598.5
     - 632.5
     - 94.5
     - 84.6
   * - ``u_maint/acc_rdata[13]/D``
     - 184.7
     - 157.0
     - 79.6
     - 86.1
   * - ``u_rules/miss_drop15/D``
     - 398.0
     - 332.7
     - 56.6
     - 57.2
   * - ``u_maint/drop_not_steered/D``
     - 
     - 176.1
     - 
     - 109.7
   * - ``u_maint/drop_not_steered/SI``
     - 
     - 699.1
     - 
     - 37.2
   * - ``u_maint/result_entry[8]/SI``
     - 701.7
     - 698.9
     - 36.4
     - 36.6
   * - ``u_maint/read_select_q[1]/D`` (a net it reads gained a load)
     - 379.8
     - 369.3
     - 77.3
     - 79.8
   * - ``u_merge/slot[9][2]/SI`` (likewise)
     - 739.2
     - 713.0
     - 22.7
     - 32.0

The flow's final report gives setup +114.0 ps at SS and hold +4.7 ps at FF (release 1.3: +114.1 and +4.7).

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.3 (``top_signoff_9``, ``top_route_20``)
     - release 1.4 (``top_eco_signoff_2``, ``top_eco_checks_2``)
   * - sign-off setup at SS, hold at FF
     - +112.0 ps, +4.3 ps
     - +112.0 ps, +4.4 ps
   * - flat setup at SS; hold at FF and SS (both modes)
     - +71.7 ps; +4.7 and +15.1 ps
     - +71.7 ps; +4.7 and +15.4 ps
   * - core skew across the hierarchy, SS and FF
     - 82.4 and 63.8 ps
     - 82.4 and 63.8 ps
   * - logic cells at the top, hold cells
     - 22,546; 1,818 (1,817 counted by ``hold*`` names, and ``engine_hold_pad_0``)
     - 22,558; 1,818
   * - SLVT share at the top
     - 24.6%
     - 24.6% (5,549 of 22,558)
   * - design area
     - 194,941 um2
     - 194,943 um2
   * - power at the virus window: top's own cells, engine
     - 16.39, 254.71 mW
     - 16.40, 254.71 mW
   * - split-pin drop at 1.25 times, VDD and VSS
     - 1.06% (``rebuffer2818``), 1.09% (``u_dispatch/rebuffer4692``)
     - 1.06% (``rebuffer2818``), 1.09% (``u_dispatch/rebuffer4692``)
   * - engine's flat drop at 1.25 times, VDD and VSS
     - 1.08%, 1.08%
     - 1.08% (6.80 mV, ``rebuffer2818``), 1.08% (6.83 mV, ``u_dispatch/rebuffer4692``)
   * - sign-off's own VSS drop at the virus power
     - 2.54% at ``u_shard6``
     - 2.54% at ``u_shard6`` (tool row ``rse_top_not_steered_drop:ir``)
   * - scan chains
     - 0 to 7: 6,588 flops, not inverting; 8: 91, inverting
     - chain 3: 6,589, not inverting; the others as before
   * - DRC strip, bumps
     - clean; 104 bumps
     - clean; 104 bumps
   * - throughput and latency
     - 1000 headers a 1000 cycles, 17 cycles
     - 1000 headers a 1000 cycles, 17 cycles

Sign-off and own checks
-----------------------

``top_eco_signoff_2`` (``signoff run signoff/rse_top_not_steered_drop.toml --record``, signoff 1.6d, beside ``top_signoff_10``, 12:08 to 13:36 UTC; its DRC took 5,138 s beside the other run's):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  bench        15 of 15 items passed, 569 s
   PASS  coverage     6 of 6 items passed, 717 s
   PASS  rtl          7 of 7 items passed, 753 s
   PASS  mutants      3 of 3 items passed, 803 s
   OPEN  ir           1 of 2 items passed, 1410 s
         fail drop/VSS: 2.5395 % (at most 1.4), 16 mV at u_shard6 (523.11, 116.867) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 5138 s
   N/A   record       133 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rse_top_not_steered_drop (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Its frozen figures: cells added 12, removed 0, moved 0, resized 0, nets rerouted 47; coverage 99.88% of lines and 99.81% of branches (the one branch missed is release 1.3's, ``rse_engine_reload.sv:359``); mutants 30 of 30 and 20 of 20 in control; setup +112.0 ps at SS, hold +4.4 ps at FF; 254.71 mW. ``top_signoff_10``, release 1.3's top under the shared configuration at the same time, ended ``SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir`` and wrote its 133 figures into runs/signoff.csv unchanged.

``top_eco_checks_2``, the project's own checks of the changed top in its own build folder (``build/eco/not_steered_drop/engine``, the targets of ``make checks-rse_top_not_steered_drop`` run by their own make calls without the target's ECO prerequisite, for the same reason, beside the sign-offs), and its equivalence proof:

.. code-block:: text

   eqcheck: rse_top EQUIVALENT
   SCAN FLUSH PASS: 9 chains
   scan flush: chain 3: netlist 6589 flops not inverting, measured 6589 flops not inverting, 256 bits compared, 0 wrong, 0 unknown
   XCHECK PASS
   targets: ok   1818 hold cells, at most 2000 (HB1xp67_ASAP7_75t_R 504, HB2xp67_ASAP7_75t_R 597, HB3xp67_ASAP7_75t_R 599, HB4xp67_ASAP7_75t_R 118)
   targets: all implementation targets are met
   slow   func         71.7          0.0       0       15.4          0.0       0 PASS
   fast   func        255.2          0.0       0        4.7          0.0       0 PASS
   slow   clk      52774     484.9     567.3      82.4 PASS
   fast   clk      52774     301.0     364.8      63.8 PASS
   drc strip: PASS, no marker of the rules ^V[0-9]\.S\. in the strip [0.0, 51.0, 643.0, 59.0]
   bump-sources: PASS signoff/rse_top.common.toml feeds the 104 bumps of the DEF, 420 VDD and 447 VSS feed points
   BENCH PASS
   ir-spread: VDD 6.70 mV (1.06%) at 1.25 times, 0.85% at the virus power, at rebuffer2818 (367.1, 52.6)
   ir-spread: VSS 6.84 mV (1.09%) at 1.25 times, 0.87% at the virus power, at u_dispatch/rebuffer4692 (287.2, 53.5)
   power-groups: rse_top own cells 16.40 mW: macro 1.11, clock 2.52, sequential 4.72, combinational 8.04 mW
   ir-flat: VDD worst in the top's logic: rebuffer2818 (BUFx3_ASAP7_75t_L) 6.80 mV, 1.08% at (367.1, 52.6)
IR1.08% (6.83 mV, ``u_dispatch/rebuffer4692``)_LINES
The hand-off of the changed top (the recipe of ``make handoff-rse_top_not_steered_drop`` without its prerequisite, which would have rebuilt the shard's typical view under the running sign-off) checked every chain against the integration notes: 7 chains of 6,588 flops and one of 6,589, plain, and one of 91, inverting.

What failed on the way
----------------------

- The first patch treated every register whose signatures agreed as unchanged only where a random signature was rich enough, and called 170 registers changed, every one behind a rare address decode or a wide parser condition; a SAT proof of every agreeing point replaced that rule, and found exactly the four.
- The patch first named each new cell and its output net alike, which the sign-off's netlist reader refuses (a cell and a wire of one name); nets now end in ``_y``.
- The copy's synthesis first read the routed shard's view, where release 1.3's top is synthesized against the placed one; the patch then came out one cell smaller but against a netlist that release 1.3's flow never had. make now passes the placed view.
- The ECO's equivalence target called the copy's synthesis script without the placed shard's view that the ECO's synthesis had taken, so make synthesized the copy again without it, over the ECO's own netlist, and the proof, which takes its hints from that synthesis, ended undecided (INCONCLUSIVE, 3,029 points unpaired). The target now passes the view; the copy was synthesized again with it, to the same cell, estimate and path reports, and the proof gave EQUIVALENT.
- Two make calls on one build folder at the same time (the sign-off and the equivalence check) both rewrote the shard's typical view and abstract, and the top's flow then took the abstract as changed and ran again from synthesis, mixing the two calls' files: its DEF came out as fa3110ad. The top was rebuilt alone, to db01c74f again, and every run since has had the build folder to itself.

Checks seen to fail
-------------------

- The project's equivalence check of the changed RTL against release 1.3's routed netlist fails (``csr_rdata[0]`` first of 3,049 points), and passes against the changed netlist (``make eco-equivalence-not_steered_drop``, EQUIVALENT).
- The patch refuses a pair of netlists in which a register is removed (the two netlists swapped) and one in which an output changes (an inverter before ``desc_data[10]`` turned into a buffer).
- The chain list of the hand-off fails on a copy of the changed netlist without the scan inverter: ``chain 3 holds 6589 flops, inverting, where 6589 flops, plain, are expected``.
