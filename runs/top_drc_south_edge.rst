Top DRC along the shards' south edge
====================================

``top_signoff_3`` (``top_route_6``) found 71 markers of V4 spacing along the
shards' south edge, in the 507 of the top's 2,535 windows that its DRC deck
ran on:

.. code-block:: text

   V4.S.1-2-3 : Min. spacing between V4 : 33nm    71 markers at y = 54.04 um

Cause
-----

Each shard pin on M5 was 24 nm by 0.084 um at the south edge (y = 54.0 um on
the top). The top's router dropped its V4 onto the pin's outer end, at y =
54.000 to 54.024 um, and the shard's own V4 onto the same pin stood at 54.048
um, 24 nm away. The abstract merged the pin with the shard's wire up to 2 um
in and stated no cut, so neither router saw the other's via. Barring cuts over
the whole shard (``top_route_8``) left 27,773 router violations and was not
kept.

Fix
---

In the shard's pin and abstract design (commit c74957c): the shard's pins
reach 0.2 um into the shard, no shard signal via stands on V2 to V5 within
0.1 um of the south edge (``flow/scripts/shard_via_band.tcl``, after the grid),
and the abstract states the shard's V2 to V6 cuts within its 2 um edge detail
as obstructions. The top's routers then keep their cuts clear of the shard's.

Checks
------

``make drc-strip-rse_top`` runs the kit's deck on the whole strip y = 50 to
58 um over the top's full width (every window that the edge crosses) on the
flattened top with its shards, layers from M2 up, and judges the cut spacing
rules there. On ``top_route_12`` it finds none; with a pair of V4 cuts 20 nm
apart planted in the strip it fails:

.. code-block:: text

   drc strip: V4.S.1-2-3: 1 markers, the first at (325.024, 54.000)
   drc strip: FAIL 1 markers in the strip

   drc strip: M4.S.5: 1928 markers, not judged here
   drc strip: V5.M6.AUX.2: 19814 markers, not judged here
   drc strip: PASS, no marker of the rules ^V[0-9]\.S\. in the strip [0.0, 50.0, 650.0, 58.0]

The other markers in the strip lie in rules that the deck marks on the kit's
own cells and grids as well (M4.S.3 to 5, M5.S.5 and the V*.M*.AUX.2 width
rules), the same rules that sign-off lists among the stock markers of the top
(``top_signoff_5``: 398,283 markers in 16 such rules, not judged), and they are
not judged here either.

Sign-off's DRC of the same top (``top_signoff_5``, default seed) ran the
deck on 507 of the 2,535 windows and found no V4 spacing marker; the drc
check failed only because the pending row for the V4 markers no longer had
anything under it, and the row was removed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 7145 s
         fail pending/*: nothing fails under the pending row rse_top:drc: remove the row
         note: the deck ran on 507 of the die's 2535 windows; --seed draws others
         note: 398283 markers lie in 16 rules that stock blocks break too, and are not judged

The windows that it ran were read back from their clips (the bounding box
of each window's shapes). The shards' south edge (y = 54.0 um, from x = 1.8 to
648.2 um) crosses the row of windows from y = 48.7 to 59.7 um, 65 windows of
10 um. Sign-off ran 59 of them, from x = 19.4 to 640.6 um, and two windows of
the row below that reach y = 54.2 um (x = 129.4 to 140.6 and 429.4 to 440.6).
It did not run the six windows at x = 0 to 20, 30 to 40, 120 to 130, 490 to
500 and 640 to 650 um. No run with another seed was made, since one sign-off
DRC of the top took 7,145 s. Those six windows are covered by the kit's deck in
``make drc-strip-rse_top`` alone.

Before and after:

.. list-table::
   :header-rows: 1

   * - run
     - sign-off windows on the edge
     - V4.S.1-2-3 markers
     - strip check (kit deck, whole edge)
   * - ``top_signoff_3`` on ``top_route_6``
     - (not read back)
     - 71
     - (not run)
   * - ``top_signoff_5`` on ``top_route_12``
     - 59 of 65, and 2 below
     - 0
     - 0 cut spacing markers
