Top routing: the header registers' early clock, the port reference and the SLVT share
=====================================================================================

The first layouts of the top on the mended shard (``top_route_21`` on the
shard of ``shard_route_17``, ``top_route_22`` on that of ``shard_route_20``)
ran the flow unchanged. On ``top_route_22`` three own checks or targets and
one sign-off item failed, each for a cause of its own.

Skew and the header registers' window
-------------------------------------

The clock gate of the header registers (``u_ingress/u_gate``) takes its clock
one tree stage up. On this tree that stage put the 808 registers 24.2 to
29.9 ps before the mean at FF on the placement estimate, against 2.9 to
8.1 ps in ``top_route_21``, and sign-off's port skew check failed:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.058746 ns (at most 0.044445), u_ingress/data0[667]$_DFF_P_/CLK at 0.5613, mean 0.62; 808 of 905 port registers over

Flat skew across the hierarchy at SS was 115.9 ps against 100 ps, from the
header registers at 592.7 ps to the GID macros of ``u_shard0`` at 708.6 ps.
The clock advance now gives each gate's clock input a buffer while the
earliest register stands more than 20 ps (``CLOCK_ADVANCE_LIMIT``) before the
mean, the fastest of ``BUFx2`` in SLVT, LVT and RVT that brings them within
it. With ``BUFx2_ASAP7_75t_R`` alone (``top_route_23``) they stood 8.8 to
14.5 ps early, skew fell to 84.9 ps, but the top needed 2,134 hold cells
against the 2,000 of its target, most of them on the header bits. With the
fastest cell that meets the limit, ``BUFx2_ASAP7_75t_L`` (``top_route_24``),
they stand 13.1 to 18.8 ps early, and the top holds 1,445 hold cells. The
shard's command registers stand 9.7 to 17.9 ps early and get no buffer.

The port reference gap
----------------------

The repair on the extracted routes pads input-port paths against the gap
between flat timing's port reference and the top's (``ENGINE_HOLD_GAP``),
15 ps at SS since release 1.3. On this tree the gap is 6.3 ps (flat
reference ``u_shard7/lookup_key_q[65]`` at 659.5 ps, the top's the rule
table's SRAM at 665.8 ps, ``top_route_24``), so the pad put a 31.6 ps delay
cell on ``desc_ready`` into ``u_outq/outstanding[4]``, which kept 14.8 ps of
hold, and flat setup at SS fell to +32.2 ps. With the gap at 7 ps
(``top_route_25``) no path is padded and flat setup is +55.0 ps.

SLVT share
----------

``top_route_24`` and ``top_route_25`` held 7,255 SLVT cells of 23,714
(30.6%), against 28%. Counted on the saved databases, placement left 1,983,
the repair after the tree raised them to 5,834 and the repair on the global
routes to 7,258. The script after detailed routing now swaps every SLVT cell
whose pins keep 120 ps of setup back to its LVT twin, which has the same
footprint and pins, and takes back any swap whose pins then fall under
60 ps. The first version also swapped clock buffers, which moved the tree
and took hold at FF from +3.6 to +2.0 ps in the flow (``top_route_26``); cells
that drive a clock net and the clock gates now keep their threshold
(``top_route_27``): 5,736 cells swapped, none taken back, 1,519 SLVT cells
left (6.4%).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flat setup SS (ps)
     - flat hold SS / FF (ps)
     - skew SS / FF (ps)
     - hold cells
     - SLVT
   * - ``top_route_22``
     - the flow as it was
     - +36.3
     - +11.1 / +5.7
     - 115.9 / 84.0
     -
     -
   * - ``top_route_23``
     - advance held to 20 ps, ``BUFx2`` RVT
     - +65.8
     - +16.9 / +5.7
     - 84.9 / 78.0
     - 2,134
     - 25.5%
   * - ``top_route_24``
     - the fastest buffer that meets the limit (LVT)
     - +32.2
     - +15.8 / +5.7
     - 94.2 / 78.7
     - 1,445
     - 30.6%
   * - ``top_route_25``
     - port reference gap 7 ps
     - +55.0
     - +5.2 / +5.5
     - 94.2 / 78.7
     - 1,444
     - 30.6%
   * - ``top_route_27``
     - threshold recovery on the extracted routes, clock cells kept
     - +54.9
     - +5.0 / +5.7
     - 94.2 / 78.7
     - 1,444
     - 6.4%

All five ran in a scratch build folder at 6 threads on the shard of
``shard_route_20``; ``top_route_27`` is the layout that the project's build
folder gives at 8 threads from the same commit. Not checked on the trials:
sign-off other than on ``top_route_22``, the drop analyses and the power.
