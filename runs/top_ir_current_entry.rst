Top IR drop: where the shards' current enters the grid
=======================================================

``top_signoff_3`` (``top_route_6``, commit 16eadac) failed the top's drop on
VSS and passed it on VDD, on a grid that is meant to be symmetric:

.. code-block:: text

   fail drop/VSS: 2.12 % (at most 1.4), 13.3 mV at u_shard0 (38.765, 116.39)
   drop/VDD: 1.06 % (passed), at u_shard3 (284.158, 116.674)

Both worst nodes are a shard's own current node, which the voltage file
places on M1 in the middle of the shard's outline, where the top has no M1.

How the current enters
----------------------

The per-segment current file (``ir/VSS.current.csv``) and a SPICE dump of
the same network (``write_pg_spice`` with the same resistances, instance
power and feed points) show how the solver joins a shard to the top:

- Each of the shard's 14 M7 VSS pin shapes, 330.5 um long, is joined to the
  shard's one current node through 1 mOhm, at one point: the middle of the
  shape (y = 219.24 um on the top). The shard's edge shapes on M1, M2 and M6
  are joined the same way (708 links for ``u_shard0``).
- From that point the current runs along the pin as M7 wire (0.401 ohm a
  square, 0.74 ohm an um on the 0.544 um pin) to the nearest V7 cut array
  under an M8 strap of its net.
- The M8 VDD straps cover y = 218.14 to 220.02 um, so each VDD pin middle
  sits on a cut array. The VSS straps cover 215.17 to 216.99 and 221.17 to
  222.99 um, so each VSS pin middle reaches its cuts over 1.9 um of M7
  (1.40 ohm, 14 of them in parallel for each shard).

.. code-block:: text

   R42427 ITermNode_M1_38765_116390 Node_M7_73072_219240 R=1.000000e-03
   R1221324 Node_M7_73072_219240 Node_M7_73306_221144 R=1.403500e+00

So the whole 26.2 mW of each shard enters the top at mid-height of its pins,
and 41.6 mA of VSS current passes 0.1 ohm of M7 that the VDD current does not.
Of the V7 current over ``u_shard0``, 52 of 104 mA (summed magnitudes, with
the current that crosses over the shard's pins) flows within 15 um of that
height, on either rail. That is the difference between the rails, and it is
the solver's placement of the current, not the grid's: in the layout the
shard's grid feeds each M7 pin through its V6 cuts at each of the shard's 61
M6 straps of the net, every 5.4 um along the pin.

The stand-in
------------

``make ir-spread-rse_top`` (``scripts/ir_spread.py``) runs the same solver on
the top's DEF with the sign-off run's instance power, the shard's power from
its own sign-off run, the same feed points and resistances, and one change:
each shard's M7 supply pins are split at the shard's own M6 straps, so that
the current enters each pin where the shard's grid feeds it. With the pins
left whole (``--whole``) it gives sign-off's figures, which checks that the
rest is the same, and it fails.

.. list-table::
   :header-rows: 1

   * - run (``top_route_6``, virus activity of ``top_signoff_3``)
     - VDD at 1.0 times
     - VSS at 1.0 times
     - VDD at 1.25 times
     - VSS at 1.25 times
   * - sign-off's solver, pins whole
     - 1.06% (u_shard3)
     - 2.12% (u_shard0)
     - 1.33%
     - 2.65%
   * - own analysis, ``--whole``
     - 1.06% (u_shard3)
     - 2.12% (u_shard0)
     - 1.33%
     - 2.65%
   * - own analysis, current at the shard's M6 straps
     - 0.92% (clkbuf_leaf_9_u_ingress__0813_)
     - 0.97% (clkbuf_leaf_5_u_ingress__0813_)
     - 1.15%
     - 1.21%

With the current where the shard draws it, the worst nodes are the top's own
clock buffers in the strip, and both rails meet the top's 1.4% (1.75% at 1.25
times) with margin, so the grid needs no more metal for the physics. The
sign-off item stays open with a 'tool:' reason in ``signoff/pending``.

Not run: the same analysis with the shard's internal grid in place of the
split pins (a flat analysis of the top with its shards); the shard's own drop
(0.53% at the virus power, ``shard_signoff_2``) is judged at its own level.

Again on the routed top of ``top_route_12``
-------------------------------------------

The virus window now loads every way, and sign-off 1.6d was run on
``top_route_12`` (``top_signoff_5``). Its voltage file again puts the worst
VSS node at ``u_shard0``'s current node (38.765, 116.39), and its current
file again shows the largest M7 currents over ``u_shard0`` leaving each VSS
pin at its middle (y = 219.24 um) towards the VSS strap at 221.14 um
(5.5 mA on the eastmost pin). The way the solver joins a block to the top is
unchanged, and the item stays open as a 'tool:' row.

.. code-block:: text

   fail drop/VSS: 2.1502 % (at most 1.4), 13.5 mV at u_shard0 (38.765, 116.39)

A first sign-off of the same top, started while the shard's own run was still
going, took each shard at 0 mW, since a hardened block's power is that of its
own run's report, and passed the drop (VSS 1.17% at 1.25 times). It was not
kept.

.. list-table::
   :header-rows: 1

   * - run (``top_route_12``, activity of ``top_signoff_5``, shards at 26.6 mW)
     - VDD at 1.25 times
     - VSS at 1.25 times
   * - sign-off's solver, pins whole
     - 1.34% (u_shard3)
     - 2.69% (u_shard0)
   * - own analysis, current at the shard's M6 straps
     - 1.09%, 6.89 mV (clkbuf_2_2__f_u_ingress__0813_)
     - 1.17%, 7.35 mV (clkbuf_leaf_4_u_ingress__0813_)

The shard's own worst drop at 1.25 times is 0.60% (3.78 mV at
``sram_clkbuf_5``) on VDD and 0.59% (3.73 mV at ``sram_clkbuf_4``) on VSS
(``shard_signoff_3``). Summed over the two levels the worst drops are 1.69%
(10.7 mV) on VDD and 1.76% (11.1 mV) on VSS, against the 3% (18.9 mV) of the
specification, and each level stays within its share (1.25% for the shard,
1.75% for the top). The per-rail maps are doc/images/rse_shard_VDD_ir.png,
rse_shard_VSS_ir.png (from ``make ir-map-rse_shard``) and rse_top_VDD_ir.png,
rse_top_VSS_ir.png (from ``make ir-spread-rse_top``).
