Shard routing: first layout sign-off
====================================

The routed shard of ``shard_route_3`` went to sign-off with the layout checks
alone (``slack``, ``electrical``, ``clocks``, ``placement``, ``macros``,
``grid``, ``routing``). Placement, macros, grid, routing (no router marker,
no open or short) and clocks passed. Two checks failed, on three causes:

.. code-block:: text

   fail slew/func/SS: 16 pins over; worst u_stash/g_entry[10].u_key_gate.u_cell/SE 0.3576 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
   fail hold/func/FF: -0.000824 ns (at least 0), lk_key[47] to lookup_key_q[47]$_DFF_P_/D

The functional constraints hold ``scan_en`` at 0, so the flow never sized the
enable's tree for slew, and the stash clock gates at its far end saw 0.36 ns.
The flow now reads ``flow/rse_shard/flow.sdc``, the functional constraints
with the enable left free. Its paths get a shift cycle (a multicycle of 11),
because at the functional clock they held up setup repair at every stash
clock gate, and a false path left those gates' SE pins unconstrained, which
the constraint check refuses.

The scan chains are stitched after the port buffers are placed, so each
chain's last flop drove its ``scan_out`` pin straight through the wire, and
on ``scan_out[1]`` no repair had put a cell between them. The stitch script now
puts a buffer at each output port that it joins. In ``shard_route_4`` setup
repair then took the input buffer of ``lk_valid`` out and joined the port to
an AND gate that it built anew, which the same check failed. A script after
global routing (``post_global_route.tcl``), after the last repair, now gives
a buffer to every port that meets a gate (``shard_route_5``).

The hold miss of 0.8 ps was a port path at FF, whose margin of 10 ps at
global routing was eaten by detailed routing. It did not come back in the
runs after it, which also let hold repair use the delay cells ``HB1xp67`` to
``HB4xp67``, so no change was made for it, and the margin stays at 10 ps.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - failed items
     - clock skew / port skew (ps)
     - utilization
   * - ``shard_route_3``
     - +57.7
     - -0.8
     - slew (2 modes), port_buffers, hold (2 modes)
     - 22.6 / 9.3
     - 53.7%
   * - ``shard_route_4``
     - +45.1
     - +7.3
     - port_buffers (``lk_valid``)
     - 28.2 / 10.9
     - 53.2%
   * - ``shard_route_5``
     - +44.6
     - +7.5
     - none but the pending rows
     - 28.8 / 11.1
     - 53.2%

Sign-off's figures are from its own extraction. The commit that listed the
pending rows landed between the first and second runs, so from the second
run on each of the seven checks also fails with ``pending/*: nothing fails
under the pending row``. Those rows no longer hold and must go.
The decks were run on ``shard_route_5`` as well, apart from the layout
checks. LVS traced all 29,039 nets with no open or short, and every one of
the 595 ports has its label on its pin, so the pins need no copy on another
datatype. The DRC deck ran on 55 of the die's 272 windows and found nothing
in the rules that it judges. The routed netlist is proved equal to the RTL
with ``scan_en`` held at 0 (the equivalence target of tools/README.rst on
``final.v``, with the scan chains taken as stitched, 19 s).

Unchecked here: antenna, power, ir, corners, parasitics and the function
checks. The SRAM timing views are typical only, so every path through a macro
is an estimate.
