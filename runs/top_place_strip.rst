Top placement: logic strip and scan pins
========================================

The first placement of the top (``top_place_1``) had a logic strip of 46 um
under the row of shards, with every scan pin at the west end of the south
edge. It missed the clock by 358 ps, and its trial route stopped for
congestion:

.. code-block:: text

   GRT-9042 The design is not likely to route ... The tightest area,
   (475.4, 38.8) (477.7, 41.0) um, asks for 178% ... what passes 115% adds
   up to 2350 tracks, 568 gcell edges lack tracks.
   u_ingress/data0[153]$_DFF_P_/SI    slack -357.93
   scan_out[5] (output)               slack -195.06

The crowded gcells lie at the north-west corner of the rule table. The table
is 42 um tall and obstructs M1 to M4, so in a strip of 46 um the key
broadcast and the result buses had 2 um of M2 and M4 to pass it, besides M6.
The worst paths were scan paths, which the functional constraints time: each
chain ran from its pin at the west end to flops up to 600 um away.

The strip was made 54 um tall (die 378 um, no longer 369.9 um), and the scan
pins of chain k were moved under ``u_shard<k>``, or beside the header pins
where these take that stretch. With the shard's fenced port registers
(``top_place_3``) the top meets the placed target.

.. list-table::
   :header-rows: 1

   * - run
     - strip (um)
     - WNS (ps)
     - TNS (ps)
     - tightest gcell
   * - ``top_place_1``
     - 46
     - -357.9
     - -8,777
     - 178%, overflow
   * - ``top_place_2``, taller strip, scan pins by the shards
     - 54
     - -117.9
     - -3,346
     - 102%
   * - ``top_place_3``, shard views with fenced port registers
     - 54
     - -41.4
     - -41.4
     - 102%

The paths that ``top_place_2`` still missed are for the RTL:

- ``u_cdc/c_rdata[*]`` (-118 ps): the core side of the register port decodes
  the address held in ``rse_cdc`` at the west end, reads ``rse_maint``'s
  registers near the middle and returns the data to ``rse_cdc``, all in one
  cycle. A register on the read data in ``rse_maint`` would cut it, and the
  handshake allows the extra cycle.
- ``u_maint/result_key[*]`` (-55 ps) and ``u_maint/cmd_valid[*]`` (-45 ps):
  the OR of the eight response buses and the ready signals, gathered across
  the row into ``rse_maint`` in one cycle.
- ``u_dispatch/hold_q`` (-50 ps): the OR of the eight ``lk_hold`` pins into
  one register at the middle of the row.

In ``top_place_3`` only ``u_maint/result_key`` misses, by 41 ps. The top
read its shards through the abstract and timing views of the placed shard,
without a clock tree, and its SRAM views are typical only, so these figures
are estimates. Nothing was routed.
