Power virus
===========

The virus is the top testbench's ``virus`` run (``rse_tb +test=virus``).
Sign-off runs it on the final netlist of each level and reads the switching
activity between the bench's ``virus_from_ns`` and ``virus_to_ns`` for its
power and IR checks. The activity is written to
``build/signoff/LEVEL/activity/activity.tcl`` and read by the power and IR
steps of the same run.

What the window holds
---------------------

Before the window, four ranges of 512 IPv6 keys and one of 4,096 IPv4 keys
are loaded by bulk reload. The upper GID bits of the IPv6 ranges are solved so
that they land in the shards and buckets of the IPv4 range's first 1,024
keys, and every shard ends with 768 entries: ways 0 and 1 full, ways 2 and 3
half full, no entry in the stash.

.. code-block:: text

   [20110] shard 0: entries in ways 0 to 3 256 256 128 128, stash 0
   [21461] phase measure: reload with a window of 623 cycles
   [22345] CYCLES 21496 to 22199, ALL_ACCESS 1430 to 2133
   FIGURE all_access_pct 100.0
   FIGURE virus_from_ns 19137
   FIGURE virus_to_ns 19762

In the window of 623 core cycles (19,137 to 19,762 ns) the parser takes a
header in every cycle, drawn at random from the 6,144 keys held, in all
header forms, and every shard's insert engine runs a bulk reload of the
4,096-key range. Every one of the 64 way macros and the rule table is
accessed in every cycle of the window (``virus_macro_access_pct_min`` 100).

Read data of each way
---------------------

Each way macro model counts its enables and the changes of its read data in
the window, and the run fails when a macro is not accessed in every cycle,
when its read data stays constant, or when it changes in fewer than 20% of
the cycles. Over the eight shards, with equal change rates for the GID and
meta macros of a way:

.. list-table::
   :header-rows: 1

   * - way
     - reads / writes a cycle
     - read data changed (% of cycles)
     - read data bits toggling a cycle
   * - 0
     - 81.8% / 18.2%
     - 90.6 to 93.2
     - GID 5.9 to 7.1%, meta 8.0 to 9.5%
   * - 1
     - 78.4 to 80.5% / 19.5 to 21.6%
     - 91.2 to 94.0
     - GID 4.0 to 4.7%, meta 7.9 to 9.0%
   * - 2
     - 100% / 0%
     - 37.1 to 41.5
     - GID 4.6 to 5.8%, meta 3.5 to 4.2%
   * - 3
     - 94.2 to 94.6% / 5.4 to 5.8%
     - 51.3 to 58.4
     - GID 3.0 to 4.2%, meta 4.3 to 5.4%

Before the fix, the preload was the IPv4 range alone. On a shard's 512 keys of
it, each of the four linear bucket hashes pairs keys that differ in key bit
11, so each half of the range took all 256 buckets of one way, and ways 2 and
3 stayed empty: their read data never changed (0% in every shard). The check
was seen to fail on that preload (``+virus_range_only``) with "read data
constant over the window" for ways 2 and 3 of every shard, on the RTL and on
the routed netlists, and to pass without it.

Power at SS
-----------

.. list-table::
   :header-rows: 1

   * - level
     - ways 2 and 3 empty
     - every way loaded
   * - shard, each
     - 26.23 mW (``shard_signoff_2``)
     - 26.62 mW (``shard_signoff_3``)
   * - top with its eight shards
     - 222.6 mW (``top_signoff_3``)
     - see the top's sign-off run below

The figures are estimates. The SRAM views charge the specification's
full-access power (3.0, 1.8 and 1.1 mW for the 256x128, 256x64 and 256x32
macros) at every clock edge, whatever the data, so the macros' power does not
move with the read data; the rise comes from the logic behind the ways.

Not measured: the read data of one range's keys differ only in their low
bits, so only 3.0 to 9.5% of the read data bits toggle a cycle. A virus with
random GIDs would need keys loaded one at a time, which the bench's run time
does not allow. Way 2 takes no write in the window, because the range's keys
of way 2 come in the second half of the reload.
