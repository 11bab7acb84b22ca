Shard hold padding and the top's hold repair
============================================

The shard met hold at the fast corner by +1.3 ps at sign-off
(``shard_signoff_3`` on ``shard_route_11``), against +5.9 ps on the earlier
``shard_route_6``. A first repair over the whole routed shard
(``shard_route_13``, 1,228 buffers) changed the cuts along the pins that the
shard's abstract states, and the top placed against it missed setup by
75.6 ps (``top_route_13``; runs record Top clock balance and hold on the
routed top).

Diagnosis
---------

Timed on ``shard_route_11``'s extracted routes, 21 registers met hold at the
fast corner by less than 10 ps, all behind input ports but one (a scan
input): ``cmd_key`` into ``u_engine/command_key``, ``cmd_func`` into
``u_engine/command_func`` and ``lk_key`` into ``lookup_key_q``. Each port
reaches its register through one input buffer. The port budget counts from
the registers' mean clock arrival (``u_stash/g_entry[8].key_q[41]`` at
169.7 ps at FF in sign-off's report), and the command registers sit behind
the clock gate ``u_engine/u_command_gate``, at 197.0 ps:

.. code-block:: text

   0.0000    0.1697 v input external delay
   0.0180    0.1876 v cmd_key[105] (in)
   0.0247    0.2123 v input64/Y (HB1xp67_ASAP7_75t_R)
             0.2125 v u_engine/command_key[105]$_DFF_P_/D
   ...       0.1970 ^ u_engine/command_key[105]$_DFF_P_/CLK
   0.0080    0.2050   clock uncertainty
   0.0061    0.2112   library hold time
             0.0013   slack (MET)

The registers and their input buffers lie 70 to 77 um from the south edge,
where the pins are; the wire from each pin to its input buffer is long, the
one from the buffer to the register short.

Second attempt: pads at the registers
-------------------------------------

``flow/scripts/hold_pad_route.tcl`` (the shard's hook after detailed
routing) extracts the routed shard, times both corners, and gives each
register with less than 10 ps of hold at the fast corner one BUFx2 at its
data pin, placed beside it, if its setup slack is 60 ps or more. Only the
short net behind the input buffer is routed again. ``shard_route_14``
padded the 21 registers in one round:

.. list-table:: The shard
   :header-rows: 1

   * - figure
     - ``shard_route_11``
     - ``shard_route_14``
   * - flow, setup SS / hold FF (ps)
     - +58.2 / +3.5
     - +58.2 / +10.0
   * - sign-off's slack check, setup SS / hold FF (ps)
     - +64.5 / +1.3 (``shard_signoff_3``)
     - +64.5 / +7.0 (``shard_timing_14``)
   * - design area (um2)
     - 12,966
     - 12,968

The abstract changed in one place only: one padded register stands at the
east edge (``u_engine/command_key[143]``, x = 72.3 um of 73.8), and a few
shapes of its rerouted net lie in the detailed band there (x = 71.9 to
73.5 um, y = 74.5 to 75.7 um). The band along the pins is as it was.

The top against the padded shard
--------------------------------

The shard's new timing views change every step of the top, which was placed
again from its netlist. ``top_route_15`` (commit 9b2b605 with the padded
shard) went wrong at the hold repair after the clock tree:

.. code-block:: text

   [INFO RSZ-0046] Found 1406 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4460 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
   inserting 4460 buffers, because its limit is 4462.

Hold misses of 76 ps (SS) and 59 ps (FF) went on to global routing, whose
repair added 4,056 and 1,940 buffers more and left setup at -85.8 ps; the
routed top kept +4.4 ps in the flow. The top of ``top_route_12`` had put
3,839 buffers in at the same step, 86% of the cap, so the cap decided how
the top came out whenever its placement moved a little.

Of the 6,385 hold buffers in ``top_route_14``'s routed netlist, 4,006 drive
another hold buffer: chains of plain buffers, since the top barred every
weak cell, the delay cells HB1xp67 to HB4xp67 too, while the shard had
freed the delay cells for its scan chains (commit message of the shard's
cell list). The ends of the chains are the data pins of ``u_ingress`` (800,
behind the header ports) and the scan inputs of ``u_outq``, ``u_maint`` and
``u_dispatch`` (620, 243 and 230).

Third attempt: the top's hold repair
------------------------------------

Two changes to the top, each at that cause: the hold repairs after the tree
and on the routed top may put buffers up to 40% of the cells
(``HOLD_BUFFER_PERCENT``), and the top's cell list frees the delay cells as
the shard's does.

.. list-table:: The top, flow figures at SS (setup) and FF (hold)
   :header-rows: 1

   * - run
     - shard
     - top
     - hold buffers: tree / global route / routed
     - setup after global route (ps)
     - routed setup / hold (ps)
   * - ``top_route_14``
     - ``shard_route_11``
     - as released, with the setup repair on the routed top
     - 3,839 / 19 / 632
     - +9.3
     - +62.9 / +12.0
   * - ``top_route_15``
     - ``shard_route_14``
     - the same
     - 4,460 (cap) / 5,996 / 1,418
     - -85.8
     - +4.4 / +11.8
   * - ``top_route_16``
     - ``shard_route_14``
     - cap at 40%
     - 5,629 / 3,449 / 1,286
     - -42.3
     - +26.4 / +11.9
   * - ``top_route_17``
     - ``shard_route_11``
     - cap at 40%, delay cells freed
     - 2,241 / 2,604 / 678
     - +16.9
     - +48.6 / +12.1
   * - ``top_route_18``
     - ``shard_route_14``
     - cap at 40%, delay cells freed
     - 2,320 / 2,758 / 643
     - +30.5
     - +57.4 / +12.3

The counts are cells that the hold repairs added at each step (delay cells
among them). With the delay cells the repair after the tree needs fewer
cells, but the repair after global routing adds more than before, so the
top still leans on its later repairs. ``top_route_18`` is kept, with the
shard of ``shard_route_14``:

``make flat-timing`` and ``make flat-skew`` on ``top_route_18``:

.. code-block:: text

   corner mode    setup WNS    setup TNS    ends   hold WNS     hold TNS    ends result
   slow   func         47.1          0.0       0       23.4          0.0       0 PASS
   slow   shift      6768.7          0.0       0       23.4          0.0       0 PASS
   fast   func        230.0          0.0       0       10.2          0.0       0 PASS
   fast   shift      7081.7          0.0       0       10.2          0.0       0 PASS

   corner clock    sinks  earliest    latest      skew result
   slow   clk      52773     579.9     642.1      62.3 PASS
   fast   clk      52773     323.0     381.9      58.9 PASS

Sign-off's slack and electrical checks on ``top_route_18`` (``top_timing_18``,
``--only slack,clocks,electrical``, the clock check not awaited) passed:
setup at SS +57.4 ps, hold at FF +12.0 ps, with the shard's views. The
shard's (``shard_timing_14``, the same groups) passed likewise.

What stays
----------

The top's result still follows small changes of the shard's views: the same
top configuration gave +48.6 ps on one shard and +57.4 ps on the other, and
between them the first global routes of the southern strip overflow by
435,000 to 506,000 tracks. The cause named in the runs record Setup repair
on the routed top is unchanged.
