Shard minimum input delay, slew and thresholds
==============================================

Release 1.5's shard (``shard_route_20``) missed two of its targets: it held
1,127 hold cells against at most 1,000, and drew 29.79 mW at the virus
window against release 1.1's 29.59 mW (``shard_signoff_12``). Of the hold
cells, 391 padded the shard's own port registers and 204 the engine's
command registers, whose inputs came from ports with a minimum input delay
of zero.

The top's arrival at the shard pins
-----------------------------------

Every lookup and command input of a shard is driven by a register of the
top (the broadcast register, the command registers of ``rse_maint``)
through the top's buffered wire. On the routed top of ``top_route_30``
(release 1.5's shard, with the new output queue count of the record Top
setup: the output queue's count), the top's hold slack at each shard input
pin, read through the shard's timing views with sign-off's constraints and
the top's extracted routes, one corner a session, was:

.. code-block:: text

   pins         n     FF min   FF median   SS min   SS median (ps)
   cmd_key   1216     44.6      176.4      124.3     338.3
   cmd_way     24     44.3      164.0      127.2     325.3
   cmd_vport   96     54.1      169.4      155.1     344.4
   cmd_count  128     51.7      172.6      135.0     333.1
   lk_key    1216     50.4      181.3      117.8     348.0
   lk_valid     8     74.1       99.1      189.1     212.1
   rst_n        8    113.5      211.7      250.2     387.8

With a minimum input delay of zero the shard asks its inputs only to
arrive after the registers' mean clock arrival, while the top's data comes
at least 44 ps later at FF and 117 ps later at SS. The shard's constraints
now give the lookup and command inputs a minimum input delay of 25 ps in
both modes (commit 9c6c192), leaving the top at least 19 ps at FF; the
reset, identity and test inputs keep zero. The sign-off configuration's
lower input bound follows (0.025 ns).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells
     - flow setup SS / hold FF (ps)
     - sign-off setup / hold (ps), power (mW)
     - judged
   * - ``shard_route_20``
     - release 1.5
     - 1,127
     - +74.5 / +4.1
     - +70.5 / +7.8, 29.79 (``shard_signoff_12``)
     - before
   * - ``shard_route_21``
     - minimum input delay of 25 ps
     - 723
     - +75.0 / +7.9
     - +80.9 / +8.0, 29.67; electrical failed on one pin
     - slew mended next
   * - ``shard_route_22``
     - and the slew mend
     - 723
     - +75.0 / +7.9
     - +80.9 / +8.0, 29.67; SIGNOFF PASS
     - power still 0.08 mW over
   * - ``shard_route_23``
     - and the threshold recovery
     - 723
     - +75.0 / +7.9
     - +80.9 / +8.0, 29.57; SIGNOFF PASS (``shard_signoff_13``)
     - kept
   * - ``shard_route_24``
     - ``shard_route_22`` with a setup margin of 5 ps in place of 15 ps
     - 693
     - +74.8 / +7.9
     - not run
     - dropped: area and flow setup as before
   * - ``shard_route_25``
     - ``shard_route_23`` with the wire estimates taken from the extraction
       rules, as at the top
     - 545
     - +63.9 / +8.8
     - not run
     - dropped: setup, and 108 tracks of overflow after repair

Of ``shard_route_21``'s 723 hold cells, 59 came from the repair after the
tree and 664 from the repair on the global routes; 412 end on D pins (280
on 178 of the shard's own registers, most of them ``lookup_key_q``), 282
before other pins (the inverters that drive the SRAM write data), 24 on SI
pins and 5 on fanout (``make hold-census-rse_shard``).

Slew
----

``shard_route_21`` failed one electrical item:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst g_way[0].u_way/hold5469/Y 0.3283 ns (at most 0.32)

The cell is an ``HB1xp67`` that the repair on the global routes placed on
one SRAM write-data bit, where one inverter drives the pins of two ways
through a delay cell each; this one drove two ``fakeram_256x128`` pins and
4.5 fF of wire (14.5 fF). The global routes had its slew within the limit,
and the flow's own final report showed it at 331 ps. Its path kept 106 ps of
hold at FF, so the cell was not needed for hold there. The shard's step
after detailed routing (``flow/scripts/hold_pad_route.tcl``) now gives each
driver whose slew on the extracted routes comes within 5% of its limit a
``BUFx2`` beside it that drives all its loads, if their setup keeps 60 ps;
the driver then drives the buffer alone, and hold only gains. On
``shard_route_22`` it added two (``hold5464`` at 311.9 ps and ``hold5469``
at 330.6 ps), and sign-off passed every item.

Power
-----

``shard_route_22`` drew 29.67 mW (macro 20.40, clock 2.17, sequential 4.22,
combinational 2.89; leakage 1.08 mW of the whole), 0.12 mW less than
``shard_route_20``, and still 0.08 mW over release 1.1's 29.59 mW. As in
release 1.2, the difference from release 1.1 lies in the faster thresholds
that setup repair chose on the estimates (runs record Hold recovery): the
shard held 2,442 SLVT cells of 25,308 (9.6%). A lower setup margin
(``shard_route_24``) left the area and the flow's setup as they were. The
top's threshold recovery (``flow/scripts/vt_recover.tcl``), which returns
each SLVT cell whose pins keep 120 ps of setup to its LVT twin, now runs at
the end of the shard's step after detailed routing as well, with its
take-back margin at 80 ps, above the shard's worst setup in the flow, so that
its worst paths stay as they are. It swapped 796 cells and took none back,
and sign-off's power check gave 29.57 mW (``shard_route_23``).

``shard_signoff_13``, the whole sign-off of ``shard_route_23`` with
``--record``, passes every item: setup +80.9 ps at SS, hold +8.0 ps at FF,
29.57 mW at the virus window (macro 20.40, clock 2.17, sequential 4.21,
combinational 2.80 mW), drop 0.51% at the virus power. Its own checks pass:
723 hold cells, 6.5% SLVT, 53.8% utilization, drop 0.505% (VDD) and
0.632% (VSS) at 1.25 times the virus power, the latency run, scan flush and
the four-state run. Its worst setup path is now ``shard_id[0]`` into
``u_engine/u_reload.found_low[0]``; release 1.5's was ``cmd_valid`` into
``u_engine/cmd_ready``.

Not done
--------

The extraction rules as wire estimates (``shard_route_25``) cut the hold
cells to 545, which shows that the repairs on the layer values still pad
the port registers beyond what the extracted routes need: on
``shard_route_23``, ``lookup_key_q[17]`` keeps three delay cells and 40.6 ps
of hold at FF and 77.8 ps at SS. That run lost 11 ps of setup in the flow
and overflowed more, so it was not kept, and the port registers' padding
was not pursued further.
