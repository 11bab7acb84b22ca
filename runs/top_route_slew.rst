Top routing: slew after routing
===============================

``top_signoff_2`` ran every check on ``top_route_5`` (commit ac2ab47). All
checks that finished passed but two: the IR check refused a feed point that
the rows' shift had left beside its strap (the VDD rail dropped 1.06% at the
virus power, with the shards' 210 mW now on the top's grid), and one pin
missed the slew limit:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_maint/remap11204/D 0.3544 ns (at most 0.32)

The flow's own final report showed two such pins, each the end of a
130 um wire behind a ``BUFx2``, which global routing had left within the
limit and detailed routing pushed over it (37 fF of wire). Repair now keeps
20% of slew in hand (``SLEW_MARGIN``). The run was stopped in DRC.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - slew misses (flow)
     - flat skew SS / FF (ps)
   * - ``top_route_5``
     - +13.5
     - +4.7
     - 2 (0.381 ns worst)
     - 83.8 / 66.6
   * - ``top_route_6``
     - +15.3
     - +7.7
     - 0
     - 101.8 / 58.2

The slack figures are the flow's. Flat timing of ``top_route_6`` with the
eight shards (``make flat-timing``) gives setup +15.1 ps at SS and hold +7.7 ps
at FF, and +21.5 ps of hold at SS. Its core skew at SS came out 1.8 ps over the
limit: the shard of ``shard_route_6`` spreads its registers over 48.9 ps
(22.6 ps in the shard of session start), and the rule table's SRAM is
clocked at 759.8 ps, 18 ps after the latest top register, against 658.0 ps at
the earliest shard register. This miss stands in signoff/pending.
