Shard synthesis: choice of the stash depth
==========================================

The first synthesis of the whole RTL counted the shard at 19,141 cells with an 8-entry stash, eight SRAM macros and 25 clock gates included, against the 24,000 of the plan. The top came to 11,496 cells with its eight shard instances and the rule table as boxes. SLVT cells were 3.6% of the shard and 1.9% of the top, against a limit of 28%.

The same RTL was then synthesized with the stash depth overridden in scratch runs (no override is committed):

.. list-table::
   :header-rows: 1

   * - STASH_DEPTH
     - 4
     - 6
     - 8
     - 10
     - 12
   * - shard cells
     - 16,998
     - 18,510
     - 19,141
     - 20,284
     - 21,834

Each entry costs about 670 cells (a 152-bit key with its payload in flops and a 153-bit comparator). Every allowed depth stays below 24,000, so 12 comes nearest, and ``STASH_DEPTH`` is set to 12. At 12 the stash compare became the synthesis estimate's worst path, with less than 1 ps to spare, which is why the compare result is now registered before the merge (see the specification, section Shard).

Not checked here: the counts are the synthesis tool's own, before scan insertion, the clock tree and repair, which add cells.
