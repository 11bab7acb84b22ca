Shard clock tree: SRAM clock pins on the register tree
======================================================

The tree builder puts the SRAMs on a branch of its own, balanced apart from
the registers. The SRAM clock pins are therefore taken off the clock net
before the tree is built and joined to the register tree afterwards. Three
ways of joining them were tried on the same placed shard (8-entry stash,
71.982 um by 324 um), each followed by the repair of setup and hold at both
corners with a hold margin of 10 ps.

In ``shard_cts_1`` each pin joined the leaf net whose driver stands nearest.
The two ``fakeram_256x128`` macros at the north end have their clock pin at
their top edge, where no register stands, and the nearest leaf driver was
85 um away. Their clock came 100 ps after the registers' at SS, and the
slowest of them set both the worst hold and the worst setup path:

.. code-block:: text

   clkbuf_leaf_126_clk/Y (BUFx8_ASAP7_75t_R)                  98.33   65.48  387.96
   g_way[0].u_way/u_gid.u_macro/clk (fakeram_256x128)        187.66   77.07  465.03
   g_way[0].u_way/u_gid.u_macro/wd_in[93] (fakeram_256x128)  hold slack -48.89 (fast)

In ``shard_cts_2`` each pin joined the input net of that leaf buffer, one
level up, so that the macro would be clocked a buffer's delay early. The long
wire without a buffer made the north macros later still, and hold got worse.
In ``shard_cts_3`` each macro got a buffer of its own beside its clock pin,
of the same cell as the nearest leaf buffer and fed from that leaf buffer's
input net. The macros are then clocked like the registers around them, and
the macro inputs left under the hold margin fell from 340 to 97.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock
     - WNS before repair (ps)
     - worst hold before repair (ps)
     - macro inputs under 10 ps hold
     - hold buffers
     - WNS after repair (ps)
     - area (um2)
   * - ``shard_cts_1``
     - nearest leaf net
     - -64.1
     - -49.4
     - 340
     - 2,175
     - +26.2
     - 12,390
   * - ``shard_cts_2``
     - the net above that leaf
     - -80.0
     - -93.5
     - 279
     - 2,962
     - +29.7
     - 12,450
   * - ``shard_cts_3``
     - own buffer, fed like that leaf
     - -53.0
     - -42.0
     - 97
     - 1,784
     - +41.2
     - 12,343

The flow keeps the third way (``flow/scripts/sram_clock_attach.tcl``). Only
leaves that reach the clock port through plain buffers qualify, so that no
macro sits behind a clock gate or an inverter. Slacks are by placement
estimates, and the SRAM views are typical only, so every path through a macro
is an estimate.
