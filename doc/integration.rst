Barletta-RSE integration notes
==============================

You integrate Barletta-RSE as one hard block, ``rse_top``, of 642.276 um by 383.13 um on ASAP7. It contains the eight hardened lookup shards and the SRAM macros, and you connect only the top's ports, which are listed in the Barletta-RSE interface, section Top ports. The block takes one header per cycle of its 1.125 GHz core clock from the receive parser and returns one steering descriptor per header, in order. Software reaches it through a register port on a 200 MHz management clock.

Hand-off views
--------------

``make handoff`` collects the views of both routed levels in ``build/handoff/rse_top`` and ``build/handoff/rse_shard``. From a clean checkout it first builds both levels to GDS (``make final-rse_top`` and the shard before it).

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 24 40 36

   * - file
     - contents
     - corners and modes
   * - ``LEVEL.gds``
     - the layout, the top with the shards merged in; the SRAM macros are black boxes of the kit's abstracts
     -
   * - ``LEVEL.lef``
     - outline, pins, routing and cut obstructions, supply pins
     -
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at the ports, each written in a session of its own from constraints without a driving cell
     - SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C)
   * - ``LEVEL.v``
     - the routed netlist with its scan chains stitched; the top instantiates the shards
     -
   * - ``LEVEL.spef``
     - the routed wires, extracted with the kit's one set of extraction rules
     - one set, used at every corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - clocks, port budgets resolved on the routed tree, drivers and loads
     - ``func`` and ``shift``
   * - ``scan_chains.json``
     - every scan chain from its ``scan_in`` port to its ``scan_out`` port, flop by flop, with its length and inversion
     - ``shift``

The SRAM macro views have one timing and power table each, so the SRAM timing inside the Liberty models and every power and IR figure of the block are estimates. Sign-off reads copies of them made by ``make sram-power``, whose power tables give the specification's full-access power (3.0, 1.8 and 1.1 mW) and whose timing is the kit's. Sign-off extracts the wires itself at its slow and fast corners. The hand-off SPEF is the flow's extraction, which has no corners of its own.

Pin map
~~~~~~~

Every signal pin of the top is on the south or the west edge, on M3 and M5 (south) or M4 and M6 (west), 0.2 um deep.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 30 14 14 42

   * - pins
     - edge
     - layers
     - place (um from the south-west corner)
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_tag``
     - south
     - M3, M5
     - x = 201.2 to 205.1
   * - ``hdr_data`` (1,024)
     - south
     - M3, M5
     - x = 205.3 to 441.0
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - M3, M5
     - x = 320.4 to 321.7
   * - ``desc_valid``, ``desc_ready``, ``desc_data``, ``desc_tag``
     - south
     - M3, M5
     - x = 443.3 to 463.0
   * - ``scan_in[k]``, ``scan_out[k]``
     - south
     - M3
     - x = 19.7 to 604.2, chain k under ``u_shard<k>``
   * - ``mgmt_clk``, ``mgmt_rst_n``, ``csr_req``, ``csr_write``, ``csr_ack``, ``csr_err``
     - west
     - M4, M6
     - y = 3.2 to 5.6
   * - ``csr_addr``, ``csr_wdata``, ``csr_rdata``
     - west
     - M4, M6
     - y = 6.0 to 42.8

The shard's abstract
~~~~~~~~~~~~~~~~~~~~

You only need the shard's views to re-implement the top. The shard is 72.792 um by 328.32 um, and the top places its eight copies in a row flush with the north edge, at y = 54.81 um, from x = 2.016 um at a pitch of 80.784 um (channels of 7.992 um), ``u_shard0`` at the west end. The pitch is a multiple of 0.144 um, so the shard's M3 and M5 pins land on the top's tracks. The shard's LEF is written from its routed database. Its signal pins are on the south edge, on M3 and M5, 0.2 um deep, and the shard's own wire on each pin is part of that pin. The shard keeps its own V2 to V5 cuts out of a band 0.1 um deep along the south edge, so that a via of the top on a pin's outer end stays more than the cut spacing from them. The abstract keeps the shard's exact shapes, cuts included, within 2 um of its edges as obstructions and closes the rest of each layer that it uses. Its supply pins are the M7 straps, 14 of VDD and 14 of VSS, 0.544 um wide and the shard's full height, which the top's M8 crosses.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 22 22 40

   * - port
     - ``func``
     - ``shift``
     - place
   * - ``clk``
     - 1.125 GHz
     - 100 MHz
     - middle of the south edge
   * - ``mgmt_clk``
     - 200 MHz
     - 100 MHz
     - west edge

The two clocks are asynchronous to each other and need no phase relation. The block crosses between them itself. Its core clock tree spreads 135.3 ps at SS and 70.4 ps at FF over 53,054 clock pins across the shards and the top (``make flat-skew`` on run ``top_route_32``), against a target of 100 ps that SS misses: the rule table's SRAM is clocked 68 ps after the top registers' median, an open item of the README. The Liberty model gives the insertion delay that your tree must match at ``clk``: 450 to 597 ps at SS and 280 to 359 ps at FF, at the smallest input slew of the tables (``top_route_32``). The shortest paths are those of the header registers, which are clocked a tree stage early so that the header inputs need less hold padding (Barletta-RSE specification, section Clocks).

Resets and sequencing
---------------------

``rst_n`` resets the core and ``mgmt_rst_n`` the management side. Both are active low. You may assert them at any time, without regard to the clock, and release them at any time, since the block synchronizes each release to its own clock. Each clock must run while its reset is low, because the logic is reset on clock edges. Hold each reset low for at least 8 cycles of its clock. The two resets are independent, and either may be used alone.

At power-up, start both clocks with both resets low, and keep ``rst_n`` low until ``mgmt_rst_n`` has been low for at least 8 cycles of a running ``mgmt_clk``, since the management logic takes its reset only on the fourth ``mgmt_clk`` edge after it and its flops start in any state; a core released before that can take a request that a management state machine raised on its own from the idle port. Then release the resets in either order. After the release of ``rst_n`` the block clears its tables and rule table, and ``hdr_ready`` rises 264 cycles later (262 with ``test_mode`` high). Until then no header is taken. The management side answers core registers with ``csr_err`` until the core has re-armed its side of the crossing, which PORT_STATUS bit 0 shows.

Note that headers are taken as soon as the clear walks end, before software has loaded the table. They all miss, and they are steered to the reset value of MISS_ACTION, vport 0 without drop. Keep ``hdr_valid`` low until software has configured the block if that is not what you want.

The behaviour of each reset at the ports is specified in the Barletta-RSE interface, sections Resets and Ordering.

Port budgets
------------

The budgets are external delays from the clock edge at the port. For an input, your logic must deliver the signal within the input delay after the edge. For an output, your logic must capture the signal within the output delay before the next edge.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - mode
     - input delay
     - output delay
   * - ``hdr_*``, ``desc_*``
     - ``func``
     - 400 ps
     - 360 ps
   * - ``csr_*``
     - ``func``
     - 2.2 ns of a 5 ns period
     - 2.2 ns of a 5 ns period
   * - ``rst_n``, ``mgmt_rst_n``, ``scan_en``, ``test_mode``
     - ``func``
     - 400 ps
     -
   * - every port
     - ``shift``
     - 2.5 ns
     - 2.5 ns

The block is timed with every input driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF. Drive each input with a buffer at least that strong placed near the pin, and buffer each output near the pin. ``hdr_ready`` and ``desc_valid`` come straight from registers.

The header pins span x = 201.2 to 441.0 um of the south edge, about 120 um on either side of the clock pin, with the descriptor pins beside them to the east. The control port and the management clock and reset are on the west edge. ``scan_en``, ``test_mode`` and every scan pin are on the south edge.

Receive parser
--------------

The receive parser drives the header link. It has these obligations:

- It presents the first 128 bytes of each packet as the header window, byte 0 in ``hdr_data[1023:1016]``, with zeros beyond the end of a shorter packet, because the block classifies on the window alone.
- It gives each header a 16-bit tag, which the block returns unchanged with the descriptor. Tags need not be unique, since descriptors leave in header order.
- It expects ``hdr_ready`` to fall at any time for single cycles and for windows of three cycles, and for longer while the descriptor side is stalled.

``hdr_ready`` does not depend on ``hdr_valid``, and a header that has not been taken may be withdrawn or changed. While the descriptor side keeps up, a descriptor follows its header within 18 cycles, which is the cut-through depth of the receive buffer.

Descriptor consumer
-------------------

The consumer may lower ``desc_ready`` at any time and for as long as it needs. No descriptor is lost. The block queues up to 20 descriptors and lowers ``hdr_ready`` early enough that every header in flight still finds room. Every header taken gets one descriptor, a header that is not steered included, and the descriptor fields are listed in the Barletta-RSE interface, section Descriptor link.

After a core reset, the descriptors that had not been transferred when ``rst_n`` fell may be lost. The receive buffer must release the packets whose headers were taken before the reset and whose descriptors did not come, for example by matching tags.

Test
----

Both levels have full scan. In ``shift``, hold ``scan_en`` and ``test_mode`` high and run both clocks at 100 MHz. With ``test_mode`` high the resets come straight from their ports, and with ``scan_en`` high every clock gate is open.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 15 65

   * - chain
     - clock
     - contents
   * - 0 to 7
     - ``clk``
     - chain k runs through the four chains of shard k and part of the top's core flops
   * - 8
     - ``mgmt_clk``
     - the management flops

``scan_in[k]`` and ``scan_out[k]`` belong to chain k. Chains 0 to 6 hold 6,623 flops each, chain 7 holds 6,624 and chain 8 holds 91. Each scan flop inverts, because its only output is QN, so a chain inverts from end to end when it holds an odd number of flops: chains 0 to 6 and 8 do, chain 7 does not (``make handoff`` prints each chain's length and sense). The order of each chain is in ``scan_chains.json`` of the hand-off views, and ``make scan-flush-rse_top`` shifts a pattern through all of them in the routed netlist.

Since release 1.2 the chains are ordered by the clock tree rather than by location: within each chain the flops of one clock leaf come together, and the chain walks from leaf to leaf down the tree. Release 1.3 walks the tree by distance and so changes the order again. The test program must therefore take each chain's order from ``scan_chains.json`` of the release it tests; the orders of earlier releases no longer hold, though the chains' ports, clocks, lengths and sense do. The chains hold no lockup latch, and none is needed: every chain holds flops of one clock only, and the falling-edge flops come last in their chain.

Power
-----

The block has one supply pair, VDD and VSS, and no power domains. It expects bumps on a 50 um checkerboard of alternating VDD and VSS landing on its M9. Its M9 is filled with 2 um straps of each net in turn at a 6 um pitch, so a bump of either net lands on straps of its own net wherever it stands; the sign-off analysis takes the bumps on a 50 um grid from (25, 25) um, 13 columns by 8 rows on the die, 52 of each rail. The top row stands at y = 375 um, so its 16 um pads need the die's full height. M8 and M9 carry only power and may not be used for signals over the block.

The block meets a static IR drop of 3% per rail (19 mV of 0.63 V) from the bumps to the cells at 1.25 times its power-virus power, shared between the top (1.75%) and the shards (1.25%). Drop in the package and bumps is outside that budget. The virus takes a header in every cycle, every one a hit, over a table loaded to 75% with random entries, while every shard runs a bulk reload that writes all four ways, with every SRAM accessed in every cycle and 27 to 35% of the read data bits of each way toggling a cycle (run record Power virus).

.. list-table:: Power and static drop at the virus load, SS
   :header-rows: 1
   :widths: 22 20 29 29

   * - level
     - power
     - worst VDD drop at 1.25 times
     - worst VSS drop at 1.25 times
   * - shard, each
     - 29.6 mW
     - 0.51%, 3.18 mV (``sram_clkbuf_7``)
     - 0.63%, 3.98 mV (``sram_clkbuf_7``)
   * - top, its own cells and the rule table
     - 14.9 mW
     - 1.07%, 6.76 mV (``u_dispatch/load_slew10733``)
     - 1.07%, 6.75 mV (``clkbuf_leaf_10_u_ingress__0813_``)
   * - block, solved flat
     - 251.5 mW
     - 1.08%, 6.81 mV (``u_dispatch/load_slew10733``)
     - 1.08%, 6.80 mV (``u_dispatch/rebuffer4835``)

The shard's figures are from its sign-off (``shard_signoff_13``) and ``make ir-map-rse_shard``, and the top's power from its sign-off (``top_signoff_15``), on ``shard_route_23`` and ``top_route_32`` with the virus of random entries. The top's drop is from ``make ir-spread-rse_top``, which feeds each shard's current into its supply pins where the shard's own grid meets them. The block's drop is from ``make ir-flat-rse_top``, which solves the top's grid and every shard's own grid and cells as one network from the bumps, each instance at its own level's power. By group the block draws 164.3 mW in the macros, 19.7 mW in the clock network, 38.2 mW in registers and 29.3 mW in other logic (``make power-groups-rse_top``). The sign-off command's own analysis of the top draws each shard's current at one point and gives 2.52% on VSS at the virus power; that item is open (see the README). The SRAMs' power is the specification's full-access figure charged at every clock edge, so every figure here is an estimate (run records Power virus and Static drop on the random-entry virus).

.. image:: images/rse_engine_VSS_ir.png
   :width: 600
   :alt: VSS drop of the whole block at 1.25 times the virus power

The maps of both rails of both levels, and of the block solved flat, are in doc/images (``LEVEL_RAIL_ir.png``, with ``rse_engine`` for the block): blue is no drop and red the level's share, or 3% for the block, white above it, grey no cell, and the worst instance is crossed.

Release 1.6: changes from release 1.5
-------------------------------------

Release 1.6 lays both levels out anew, so every view is written again. Software sees no change, and ID still reads 0x52534502.

.. list-table:: What the integrator sees change
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.5
     - release 1.6
   * - insertion delay at ``clk`` in the Liberty model
     - 542 to 653 ps at SS, 318 to 405 ps at FF
     - 450 to 597 ps at SS, 280 to 359 ps at FF
   * - core skew across the hierarchy
     - 94.2 ps at SS, 78.7 ps at FF
     - 135.3 ps at SS, 70.4 ps at FF, over the 100 ps target at SS
   * - power at the virus load
     - 253.6 mW
     - 251.5 mW
   * - GDS, LEF abstract, netlist, SPEF, Liberty views, ``scan_chains.json``
     -
     - written again from the new layouts of both levels; the chains keep their lengths and sense, and their order is new
   * - pins, outline, power grid, bumps, clocks, port budgets and registers
     -
     - unchanged

Release 1.5: changes from release 1.4
-------------------------------------

Release 1.5 lays both levels out anew from RTL that holds release 1.4's not-steered drop and three repairs, so every view is written again and software sees three rules change (Barletta-RSE interface, sections Header link, Ordering and Table behaviour). ID still reads 0x52534502.

.. list-table:: What the integrator sees change
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.4
     - release 1.5
   * - INSERT whose four buckets are full
     - FULL when fewer than three stash slots are free
     - FULL when fewer than two are free, so up to 11 keys stay in a shard's stash
   * - an entry that failed its parity check, taken as a walk's victim
     - written back with fresh parity bits, as a good entry
     - stays detectably bad: a lookup of its key gets class 3, READ_LOC of its stash slot sets the parity flag, and its bucket fails the same check
   * - ``hdr_ready`` when ``rst_n`` falls
     - falls at once, between clock edges
     - changes only at a rising edge of ``clk`` and is low from the third; a header taken before then gets no descriptor
   * - ``scan_en`` in the SDC of the ``shift`` mode
     - held at 1
     - an input with 2.5 ns of the 10 ns period, timed into every scan flop and clock gate
   * - scan chains
     - 0 to 7: 6,588 flops, not inverting; 8: 91, inverting
     - 0 to 6: 6,623 flops, inverting; 7: 6,624, not inverting; 8: 91, inverting
   * - GDS, LEF abstract, netlist, SPEF, Liberty views, ``scan_chains.json``
     -
     - written again from the new layouts of both levels
   * - pins, outline, power grid, bumps, clocks and port budgets
     -
     - unchanged

The test program takes every chain's length, sense and order from ``scan_chains.json`` of release 1.5.

Software after a reset
----------------------

.. list-table:: What software must do
   :header-rows: 1
   :widths: 22 78

   * - reset
     - software
   * - both, at power-up
     - Wait until PORT_STATUS bit 0 is 0 and CORE_STATUS bit 0 is 1. Write MISS_ACTION and the rules that are used, then load the table with INSERT or RELOAD.
   * - core alone
     - Do the same as at power-up: the table, the rule table, MISS_ACTION, the operand and status registers and the counters are all back at their reset values. A request that was open may have ended with ``csr_err``. Repeat it once the core is ready. A command that was running is lost.
   * - management alone
     - Nothing needs to be written again. A request that was open when the reset came gets no answer, so issue it again. If it was a CMD write, read CMD_STATUS first, and wait while it shows busy, because the core may have taken the command and will complete it. Use SEARCH to find out whether it took effect before repeating it.

A CMD write that is refused with ``csr_err`` while a command runs had no effect. Poll CMD_STATUS until it is no longer busy, then write CMD again.
