First whole sign-off of both levels
===================================

``shard_signoff_1`` ran every check on the routed shard of session start (the
16 fF output load, commit 3b83d66), and ``top_signoff_1`` on ``top_route_1``.
Most failures were pending rows with nothing left under them. The real ones:

.. code-block:: text

   rse_shard  equiv, rtl   6063 of 6063 registers' next states differ; scan_out[0..3] differ
   rse_shard  gatesim      rse_dispatch.sv:139: Assertion failed (every run, from the random start)
   rse_top    structure    8 constant outputs (desc_data[7:0]), 232 unread inputs (hdr_data)
   rse_top    crossings    124 crossings with no [[crossing]] entry
   rse_top    equiv, rtl   8 of 3019 macro inputs differ: u_shard0..7/scan_in[0]
   rse_top    gatesim      rse_shard.sv:506: Assertion failed
   rse_top    slack        setup/func/SS -38.6 ps, u_shard7/rsp_key[150] to u_maint/rsp_key_q[150]
   rse_top    ir           VDD 2.67%, VSS 4.57% at 1.0 times virus power (at most 1.4)
   rse_top    routing      810 Lef58EolKeepOut/M5 between top wires and u_shard0..7

Causes and fixes, each in its own commit:

- The scan swap and stitch were not declared, so the functional comparison
  saw the scan muxes. Scan is now listed under ``[[inserted]]`` with
  ``scan_en`` held at 0 (e920b22).
- The top stitched its own flops in front of each shard, so the shards' scan
  inputs differed from the RTL. Chain k now leaves the shard as the RTL joins
  it and runs on through the top's flops (fa06fde).
- The reserved descriptor bits and the header bytes that no form reads are
  listed, with the register port's synchronizers, held data and resets
  (fa06fde).
- The assertions fired before any reset from the random start. A probe of
  the fix then found a real fault: the shard's response registers kept their
  power-up values until its first response, and the top ORs all eight, so the
  first commands came back wrong. They are now cleared in reset (2f3a986), and
  the assertions wait for a reset (749ec57).
- The routed shard's abstract listed the shard's own wire on each pin as an
  obstruction, which broke the M5 end-of-line keep-out of every top wire that
  met a pin. That wire now belongs to the pin (49f1936).
- The top's grid had a pair of 1.6 um M9 straps every 50 um and 1.6 um M8
  straps every 10 um, and each bump fed one point. M8 and M9 now carry 2 um
  straps at 1 um spacing, and each bump feeds its straps over its pad
  (49f1936); see the record Top power grid: static IR drop.
- Skew across the hierarchy and the top's setup: see the record Top routing:
  one clock across the hierarchy.

Passed on the first run at both levels: lock, design, bench, mutants,
placement, grid, macros, electrical, clocks, sdc, constrained, exceptions,
parasitics, corners; at the shard also slack, routing, drc, lvs, power and ir
(0.53% at 1.0 times virus power, with the kit's SRAM power of about 3.03 mW
each). Coverage passed at both levels once the benches had grown
(ef55821).
