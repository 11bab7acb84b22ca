Top: whole sign-off
===================

``top_signoff_3`` ran every check on ``top_route_6`` (commit 16eadac, with the
bump sources of 20de404), recorded with ``--record``. The shard under it is
``shard_route_6``, whose own run passed (``shard_signoff_2``).

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1221 s
           fail drop/VSS: 2.1189 % (at most 1.4), 13.3 mV at u_shard0 (38.765, 116.39)
   FAIL  drc          3 of 4 items passed, 3638 s
           fail rule/V4.S.1-2-3: 71 of 'Min. spacing between V4 : 33nm' at (153.71, 54.04) in rse_top, (559.40, 54.04) in rse_top, (553.79, 54.04) in rse_top and 68 more; stock blocks have none
           note: the deck ran on 507 of the die's 2535 windows; --seed draws others
   SIGNOFF FAIL rse_top (not signed off): 27 passed; failed: ir, drc

The DRC markers lie along the shards' south edge (y = 54.04 um), where the
top's V4 vias at the shard pins meet the shard's own cuts. The router left no
violation, and the shard's abstract does carry its cuts within 2 um of the
edge, so the router's via spacing and the deck's V4.S.1-2-3 differ there.
The first top (``top_signoff_1``), whose abstract covered the pins whole, had
no V4 marker: the top's vias then stood outside the shard. Every other check passed: slack at SS, TT and FF in both modes
(setup +23.7 ps at SS, hold +7.7 ps at FF), electrical,
clocks, crossings, equivalence with the synthesized netlist and with the RTL,
gate-level simulation of both netlists from random start states, routing,
LVS, power, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die and core
     - 649.998 x 384.48 um (249,911 um2); core from y = 1.08 um, 249,209 um2
   * - utilization (cells, taps and macros over the core)
     - 80.1% (``make targets-rse_top``)
   * - power at the virus (SS)
     - 223 mW with the eight shards' 210 mW (estimate)
   * - static IR drop at the virus
     - VDD 1.06%, VSS 2.12%; the top's own cells 0.91% and 0.97%
   * - flat timing with the eight shards
     - setup +15.1 ps (SS), hold +7.7 ps (FF), shift mode met
   * - core skew across the hierarchy
     - 101.8 ps (SS), 58.2 ps (FF)

In the IR analysis each shard is one load node per rail, in the middle of
the shard (``u_shard0`` at 38.765, 116.39 um), which draws the shard's whole
26 mW; the worst node of each rail is such a point. The top's own cells stay
within the limit. The next step is to spread the shards' current over their
supply pins in the analysis or to strengthen the grid where those nodes land,
and to clock the rule table's SRAM earlier, which sets the skew.

A trial that hung the rule table's clock pin straight on its buffer's feed
net (``top_route_7``, not committed) made the skew worse, 162.6 ps at SS: the
pin's 25 fF slowed the whole branch, the top's registers on it to 831.1 ps,
and the SRAM itself still came at 781.0 ps. The SRAM wants its own buffer fed
from a higher level of the tree.

A trial that barred the cut layers V1 to V5 over the whole shard in its
abstract, so that the top could drop no via onto the inner part of a pin
(``top_route_8``, not committed), left 27,773 violations after detailed
routing, the router naming the wires over the shards. The abstract went back
to its committed form, and the top rebuilt from it is ``top_route_6`` again
(the same DEF). A narrower cure, cut obstructions only over the pins' inner
parts, was written but not run: the views step did not see the change of
its helper script, which the flow's step keys now follow.
