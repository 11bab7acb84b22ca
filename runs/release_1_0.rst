Release 1.0 sign-off
====================

Release 1.0 is commit bf663e9 (release notes: Barletta-RSE release 1.0).

Fresh clone: make signoff
-------------------------

``git clone`` of the project at commit b512c4d beside the specification
folder, ``build`` linked to an empty folder, then ``make signoff``
(``release_clone``, started 00:03 UTC). At 01:00 UTC, while the shard's
sign-off ran a second time and before the top's, the clone was fast-forwarded to bf663e9, whose
changes since
b512c4d are the top's recorded figures in runs/signoff.csv, the pending list
without the DRC row, documents and run records.

The clone rebuilt both levels from an empty folder to the same layouts as
the project's own build: the routed DEFs of the shard and of the top are
byte for byte those of ``shard_route_11`` and ``top_route_12`` (equal MD5
sums), and the shard's targets report 27,137 logic cells and 3,205 taps at
53.2% utilization.

.. code-block:: text

   SIGNOFF PASS rse_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       95 of 95 items passed, 0 s
   SCAN FLUSH PASS: 4 chains
   XCHECK PASS
   targets: all implementation targets are met
   ir-map: every rail of rse_shard is within 1.25%
   latency: the shard meets its latency bound

The top's sign-off in the clone read the pending list and the recorded
figures of bf663e9:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 1133 s
         fail drop/VSS: 2.1502 % (at most 1.4), 13.5 mV at u_shard0 (38.765, 116.39) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3263 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       96 of 96 items passed, 0 s
   SIGNOFF OPEN rse_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   SCAN FLUSH PASS: 9 chains
   XCHECK PASS
   targets: all implementation targets are met
   ir-spread: PASS, every rail within 1.4% at the virus power
   ir-map: every rail of rse_top is within 1.75%
   slow   func         23.7          0.0       0       23.5          0.0       0 PASS
   fast   func        215.4          0.0       0        9.8          0.0       0 PASS
   slow   clk      52773     612.6     679.4      66.8 PASS
   fast   clk      52773     330.5     399.5      69.0 PASS
   drc strip: PASS, no marker of the rules ^V[0-9]\.S\. in the strip [0.0, 50.0, 650.0, 58.0]

``make signoff`` reported no failed target (started 00:03, ended 02:19 UTC).
With the open item on the pending list, SIGNOFF OPEN ends with exit 0, so the
release is not signed off although the command passes.

The top's target in the Makefile of the release repeated the shard's whole
sign-off before the top's (half an hour); that was mended after the release
(commit d4338bb).

Release bars
------------

``signoff run signoff/rse_shard.toml --release --out
build/signoff/rse_shard_release`` on the shard of ``shard_route_11``
(``shard_release``):

.. code-block:: text

   SIGNOFF PASS rse_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rse_top.toml --release --out
build/signoff/rse_top_release`` ran later, in the same clone at bf663e9 on
the top of ``top_route_12`` (``top_release``, 02:36 to 03:41 UTC on the day
after, signoff 1.6d). Under the release bars a pending item is no excuse, so
the open IR item fails the top; every other check passed, DRC in 3,646 s:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1290 s
         fail drop/VSS: 2.1502 % (at most 1.4), 13.5 mV at u_shard0 (38.765, 116.39) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3646 s
   PASS  record       96 of 96 items passed, 0 s
   SIGNOFF FAIL rse_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The run also tried the IR item again: the analysis gave the same drop,
2.1502% on VSS at ``u_shard0``, to the fourth digit, so the tool item stays
open as it was.

Before that run the record named the earlier full run of the top
(``top_signoff_5``, two hours, most of it in DRC):

.. code-block:: text

   top_signoff_5: SIGNOFF FAIL rse_top (not signed off): 27 passed; failed: ir, drc
         fail drop/VSS: 2.1502 % (at most 1.4), 13.5 mV at u_shard0 (38.765, 116.39)
         fail pending/*: nothing fails under the pending row rse_top:drc: remove the row
