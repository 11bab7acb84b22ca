Top placement with the revised RTL
==================================

The top was placed again after the timing revision of both levels, with the
12-entry stash and the shard's views from its placed database (commit 247db46,
scratch build). It missed by 92 ps, then, once the register decode was fixed,
by 175 ps:

.. code-block:: text

   u_cdc/acc_addr[14]  ->  u_maint/cmd_valid[2]/D            slack  -92.33
   u_shard7/res_vport[6] (rse_shard)  16.25 fF  531.66       clock to output of the shard's view
   u_merge/vport14[6]/D                                      slack -175.18

The first path ran from the crossing's held address at the west end of the row
through the CMD decode into ``cmd_valid``. The decode is now registered and an
access starts one cycle later, which the register port's latency absorbs.

The second was the shard's own output: each result pin drives about 16 fF of
the top's wire to its first buffer, but the shard's constraints loaded its
outputs with 4 fF, so the shard left its weakest flops on the pins. The shard
now sizes its outputs for 16 fF. The die grew to 384.48 um to keep the 54 um
strip under the taller shard (330.48 um for the 12-entry stash).

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - note
   * - ``top_place_3``
     - -41.4
     - -41.4
     - 8-entry stash, before the revision
   * - scratch, decode in one cycle
     - -92.3
     - -777.3
     - revised RTL
   * - scratch, decode registered
     - -175.2
     - -175.2
     - shard outputs sized for 4 fF
   * - ``top_place_4``
     - +36.9
     - 0
     - shard outputs sized for 16 fF, die 384.48 um tall

The shard placed with the same constraints (``shard_place_4``) shows -92.2 ps
before the timing repair that follows the clock tree, on the way comparators'
result registers; after the tree and repair it closes (run ``shard_route_5``
and a flow-only rerun at +36.4 ps). Not checked here: the top after its clock
tree, and hold at the fast corner beyond the placed estimate (+1.7 ps).
