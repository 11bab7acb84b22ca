Shard placement: port registers in the south end
================================================

After ``shard_place_2`` the shard met the clock, but its abstract showed each
``lk_key`` pin at 23 fF and each result pin at a clock-to-output of 237 ps.
The placer had drawn the port registers up the channel towards the hash and
the ways, so each pin carried up to 130 um of wire. The top drives every key
pin across the whole row and reads every result pin from as far, and its
first placements missed on exactly those paths:

.. code-block:: text

   u_shard0/rsp_key[100] (rse_shard)   34.28 fF  237.09   clock to output of the shard's view
   u_maint/result_key[100]$_SDFF_PP0_/D                       slack -21.67
   u_shard0/lk_key[43] (rse_shard)                            slack -35.24

The registers that take the shard's inputs and drive its outputs (576 of
them) are now fenced into the south end below the macros, in an inclusive
region, so other cells may share it. The key pins fell to 15 fF. The shard
gave back 19 ps inside, on the stash compare of the merge cycle, and stays
within the placed target of -44 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - ``lk_key`` pin (fF)
     - tightest gcell
   * - ``shard_place_2``
     - +3.1
     - 0
     - 23.0
     - 116%
   * - ``shard_place_3``, port registers fenced
     - -16.0
     - -72.3
     - 15.0
     - 129%

The worst path of ``shard_place_3`` is the stash compare and the hit select
in the merge cycle (152-bit compare of eight entries, the hit priority and the
payload select, 22 cells). It is for the RTL to move the payload select into
the first cycle of the delay line. The fence covers the whole south end, and
the registers gather at its top edge, next to the logic in the channel. A
lower fence would shorten the pin wires further and lengthen the register to
hash paths. That trade was not tried.
