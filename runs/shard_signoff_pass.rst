Shard: whole sign-off
=====================

``shard_signoff_2`` ran every check on ``shard_route_6`` (commit 49f1936,
the RTL of 749ec57), recorded with ``--record``:

.. code-block:: text

   SIGNOFF PASS rse_shard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS
     - +61.3 ps
   * - hold, FF (both modes)
     - +5.9 ps
   * - clock skew, port skew
     - 43.6 ps, 14.3 ps
   * - utilization
     - 53.4% of 24,395 um2 (73.818 x 330.48 um)
   * - cells (synthesis, placed)
     - 21,536, 28,155
   * - power at the virus (SS)
     - 26.2 mW, 19.3 mW of it in the SRAMs (estimate)
   * - static IR drop at the virus
     - 0.53% (3.3 mV)
   * - DRC, router markers
     - 0, 0 (34,223 markers in the rules that stock blocks break, not judged)
   * - coverage, lines and branches
     - 99.8%, 99.7%
   * - mutants
     - 30 of 30, 18 of 20 in control

Gate-level simulation of the synthesized and the routed netlist passed from
random start states once the response registers were cleared in reset
(2f3a986). The IR map at 1.25 times the virus power (``make ir-map-rse_shard``)
names ``sram_clkbuf_5`` at 4.15 mV (0.66%, limit 1.25%) on VSS and
``sram_clkbuf_4`` at 3.56 mV on VDD: the SRAM clock buffers beside the east
column of macros. The maps are ``doc/images/rse_shard_VDD_ir.png`` and
``rse_shard_VSS_ir.png``.

Two control mutants survive and are equivalent, so no test can kill them:
``rse_insert_engine.sv:899`` (the walk's move flag is latched again in a
state where nothing it depends on has changed) and ``rse_insert_engine.sv:639``
(a stash update on a miss addresses slot 15, which a 12-entry stash does not
have).
