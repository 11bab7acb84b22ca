Shard placement: scan flops left to repair
==========================================

The first placement of the full-size shard (``shard_place_1``) missed the
clock by 38 ps at the slow corner. The worst path ran from the engine's
command key register through the key select and the bucket hash into a way's
index register:

.. code-block:: text

   u_engine/command_key[148]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   256.30 slew  179.05  179.05
   ...
   u_bucket_hash/_1826_/Y (XOR2x1_ASAP7_75t_L)                              35.04  833.77
   g_way[2].u_way/index_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)                        870.49
   slack (VIOLATED)                                                                -38.29

The launching scan flop drove 16 fF with a slew of 256 ps, and repair could
not size it up: the flow bars ``SDF*`` and ``ICG*``, as the platform does so
that synthesis maps neither. In this flow the scan flops come only from the
scan swap and the clock gates only from the netlist, so the bar was dropped
from the flow's list. ``DFFHQx4`` and ``DFFLQx4``, which have no scan twin,
and the latches stay barred.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - area (um2)
   * - ``shard_place_1``, scan flops barred
     - -38.3
     - -150.3
     - 12,076
   * - ``shard_place_2``, scan flops sized by repair
     - +3.1
     - 0
     - 12,076

Both runs placed the netlist that the project's synthesis script writes, with
the functional constraints, at 1.125 GHz. The SRAM views are typical only, so
every path through a macro is an estimate. Nothing was routed.
