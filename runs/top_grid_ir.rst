Top power grid: static IR drop
==============================

The top's share of the drop is 1.4% of the supply at the virus power (1.75%
at 1.25 times). Sign-off feeds the top at the bump places that
``[power.sources]`` lists. In ``top_signoff_1`` (``top_route_1``, commit
417106c) both rails failed:

.. code-block:: text

   fail drop/VDD: 2.6705 % (at most 1.4), 16.8 mV at clkbuf_leaf_8_u_ingress__0813_ (340.362, 4.59)
   fail drop/VSS: 4.5737 % (at most 1.4), 28.8 mV at hold22552 (303.075, 0)

The grid then had a pair of 1.6 um M9 straps under each bump column, 1.6 um
M8 straps every 10 um, and one feed point on the strap beside each bump. M9
is thin (about 0.4 ohm a square), so the current crowded at the feed points
and along the straps. M8 and M9 carry only power, so both now carry 2 um
straps (the widest allowed) at 1 um spacing, VDD and VSS in turn, and each
bump feeds every strap of its net under its 16 um pad at three heights (888
points for 104 bumps; the smaller pad also brings in the row at y = 375 um).
On ``top_route_3`` (commit 49f1936) sign-off gave, with the same workload:

.. code-block:: text

   drop/VDD: 0.85 % (passed)
   fail drop/VSS: 4.336 % (at most 1.4), 27.3 mV at hold15761 (301.239, 0)

All of the 2,000 worst VSS nodes lay on the bottom rail, at y = 0. The M5
straps stop at y = 0.517 um where the header pins stand on the south edge, and
the rail at the die's edge had no via to them from x = 245 to 460 um, so it
was fed only from its ends. The top's rows now start four rows above the
edge (commit ac2ab47).

Neither run charged the shards' own current to the top's grid: the shard
instances show no power in ``power/instances.tsv``, and the analysis saw
13.1 mW in all. The figures above are therefore the top's own cells only.
