Barletta-RSE design review
==========================

The plan was reviewed before any design work, once as first written (R1 to R17) and again after its fixes (S1 to S6). Each time, the review that had no part in writing the plan read it against the requirements alone, worked concrete cases through it by hand and reported only faults that it could show. Nothing was simulated. Rows A1 to A3 come from the derivations and the timing of the Barletta-RSE specification. Rows D1 to D3 come from a reading of the plan of the shard's second outline (release 1.3) against the requirements, and rows E1 to E4 from a reading of the plan of the not-steered drop (release 1.4) against the requirements and the project's files, with a failing case worked for each.

A finding is high where a requirement or target would be missed, medium where it would force a redesign later, and low where a check would let a fault through to a later stage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ten register stages in the shard, the result reached the shard pins in cycle 15 and the descriptor came 18 cycles after the header, with no cycle spare.
     - high
     - Latency counted from input pins to output pins. The shard has nine stages, and the engine takes 17 cycles.
     - ``rse_shard_tb`` latency, ``rse_tb +test=sustained``
   * - R2
     - A rule-table slot and an ``lk_hold`` slot made after acceptance held accepted headers in the parser, and a header took 19 cycles.
     - high
     - Every empty slot is made at the ingress by holding ``hdr_ready`` low in a cycle claimed one ahead. An accepted header never waits.
     - ``rse_tb +test=rules``, ``rse_tb +test=single_key``
   * - R3
     - With every header looking up one key, an update of that key never found a slot whose retry slot was free, and the register port hung.
     - high
     - Only relocation writes cause retries, a first-attempt hit stands, and ``lk_hold`` makes a window of empty slots in which any access goes through.
     - ``rse_tb +test=single_key``, ``rse_shard_tb`` hold, ``make model``
   * - R4
     - A relocation path that came back to a bucket, written back from its end, overwrote one entry and stored another twice.
     - high
     - Forward walk: the victim is copied into the stash before the entry in motion takes its bucket, so a revisit does no harm.
     - ``rse_shard_tb`` walk, ``make model``
   * - R5
     - A key left in the stash was updated by writing a second copy into a freed bucket, and its delete left it steered.
     - medium
     - Insert, delete and search compare the stash and update or free a key held there.
     - ``rse_shard_tb`` stash, ``rse_tb +test=stash_parity``
   * - R6
     - Eight failed walks filled the stash, and later inserts failed although empty buckets were one move away.
     - medium
     - Stash slots are kept free for walks (three to start one, see S2), and the keys left in the stash are placed again after each delete.
     - ``rse_shard_tb`` stash
   * - R7
     - Eight identical shards given the same reload all inserted the same key.
     - medium
     - ``shard_id`` input, tied off for each copy at the top.
     - ``rse_tb +test=reload``
   * - R8
     - A serial reload on random headers used about 42% of the free macro slots, so the virus could not access every macro in every cycle.
     - medium
     - The engine keeps several keys in flight and schedules each way, and a way with no probe or write in an engine slot reads the oldest key's bucket again. The virus looks up present keys and reloads a range already loaded.
     - ``rse_tb +test=virus``
   * - R9
     - A 60 by 270 um shard left about 1,080 um2 at the south end for at least 1,016 um2 of stash, engine and port registers.
     - high
     - Utilization defined as OpenROAD reports it. The shard is 72 by 324 um with a 72 um south end, and the die about 650 by 370 um.
     - floorplan check
   * - R10
     - The SRAM views charge 3.03 mW for every size, against 1.8 mW and 1.1 mW required for the smaller two.
     - medium
     - The power run uses view copies with the power tables scaled, and its figures are marked as estimates.
     - ``rse_tb +test=virus`` and its power run
   * - R11
     - 23 um of M5 gave about 479 vertical tracks against about 620 long wires once the path to the stash was counted.
     - medium
     - A 192-bit relocation bus named, the channel widened to 34 um, and every vertical bus budgeted over M3, M5 and the macros before the grid.
     - shard global route
   * - R12
     - After a management reset during a reload, the core's late acknowledge returned the reload's status as the value of a counter read.
     - high
     - The core gives no acknowledge for a request that has fallen, and after its own reset takes a request only once it has seen it low.
     - ``rse_tb +test=mgmt_reset``, ``rse_tb +test=core_reset``
   * - R13
     - The registered ``hdr_ready`` stayed high at the edge where the core reset took hold, and a header was taken into logic in reset.
     - medium
     - ``hdr_ready`` is cleared one cycle before the logic's reset (see S3, which replaced an asynchronous term).
     - ``rse_tb +test=core_reset``
   * - R14
     - With an IPv6 underlay, one inner VLAN tag and inner IPv6, the inner UDP port lies at bytes 130 and 131, outside the window.
     - medium
     - Such headers are not steered, and every combination is listed with its offsets.
     - ``rse_tb +test=parser``
   * - R15
     - A select hash of ``key[2:0]`` alone sent one GID in 2,000 VNIs to one shard, which holds 1,032 entries.
     - medium
     - Every key bit feeds every hash, and the matrices are fixed and shared with the reference model.
     - ``rse_tb +test=reload``
   * - R16
     - Latency taken in back-pressure runs exceeded 18 cycles, and throughput counted from reset included the clear walk.
     - medium
     - Latency counted over descriptors that met ``desc_ready`` high, and throughput over a steady window of 10,000 cycles after the walk.
     - ``rse_tb +test=sustained``, ``rse_tb +test=backpressure``
   * - R17
     - No port showed the end of a clear walk, idle shards left stale results on the merge, and the bit order of header and key was open.
     - medium
     - ``shard_ready`` output, results zero while not valid, byte 0 at ``hdr_data[1023:1016]`` and the GID's first byte at ``GID[127:120]``.
     - ``rse_tb +test=core_reset``, ``rse_tb +test=parser``
   * - S1
     - Reload key A is present in way 1, bucket 40. Key B is absent and its buckets are full, that one included. B's walk takes A as a victim, and A's queued update then overwrites B.
     - high
     - An absent key stops the stream: older keys finish, younger keys are probed again after the insert, and only one walk runs at a time.
     - ``rse_shard_tb`` in_flight, ``rse_tb +test=reload``, ``make model``
   * - S2
     - With six leftovers in a stash of eight, an insert was found to fail only after its walk had displaced another key, and after ``MAX_KICKS`` a key in motion sat in a reserved slot.
     - high
     - A walk starts only with two free slots, and the entry that it leaves behind stays in the slot of its last victim. An insert that fails changes nothing, and ``MAX_KICKS`` ends with DONE and a leftover.
     - ``rse_shard_tb`` stash, ``rse_shard_tb`` walk
   * - S3
     - The asynchronous assertion of the synchronized reset reached some flops of a command before the edge and others after it, so a request could stand with its key and opcode reset. ``hdr_ready`` had the same hazard.
     - high
     - The reset synchronizer is followed by three plain flops, and ``hdr_ready`` is cleared one cycle before the logic's reset.
     - ``rse_tb +test=core_reset``
   * - S4
     - Traffic with a free slot every few cycles but the retry slot always taken held a relocation back forever without raising ``lk_hold``.
     - high
     - ``lk_hold`` counts every cycle in which an access is held back, whatever the reason.
     - ``rse_shard_tb`` hold, ``make model``
   * - S5
     - After a short core reset the lagging status let an insert through. It was then answered with ``csr_err`` and still ran after the clear walk.
     - high
     - Fixed by a different rule: the management side gives ``csr_err`` only while the core is down, and the core reset that follows wipes any effect. A CMD write before every shard is ready is refused by the core itself.
     - ``rse_tb +test=core_reset``
   * - S6
     - After a core reset alone, MISS_ACTION read back the programmed value while the core's copy was at its reset value.
     - high
     - Configuration is held in the core only, so read-back equals what applies. Software writes it again after a core reset.
     - ``rse_tb +test=core_reset``, ``rse_tb +test=mgmt_reset``
   * - A1
     - With a separate engine key for each way, four more 152-bit buses up the channel bring the vertical wires to 83% of the usable tracks.
     - medium
     - In one slot the engine writes one entry. Its key takes the lookup spine for ``key[151:32]``, and each way takes only its own ``key[31:0]`` (810 wires, 51%).
     - shard global route, ``rse_tb +test=virus``
   * - A2
     - The shard's port budgets were left open, and a shard that closed with its port registers far from the pins would leave the top too little of the cycle for 325 um of wire.
     - medium
     - Shard input and output delays of 400 ps, derived from the top's wiring, and port registers within about 50 um of the pins.
     - floorplan check, sign-off timing of both levels
   * - A3
     - With the stash compare and the merge split over two cycles for timing, and the stash slot freed at the end of the write cycle, the retry of a lookup that read in w - 2 would merge in shard cycle 9, one cycle late.
     - high
     - Merge split over two cycles. The stash slot is freed one cycle after the write, so only R = w - 1 can need a retry.
     - ``make model``, ``rse_shard_tb +test=retry``
   * - D1
     - A shard of 328.32 um over the strip of 54 um gives a die of 382.32 um. A bump counts only where its 16 um pad lies wholly on the die, so the row at y = 375 um is lost: 13 of 104 bumps, every one over the shards' north ends by the way 0 and way 2 macros, and the nearest bump row moves from about 9.5 to about 57 um from the shards' north edge. The feed points in the sign-off configuration are fixed text, so every IR figure would still count the lost bumps and nothing would fail.
     - high
     - The strip is 54.81 um and the die 383.13 um tall, which holds all 104 bumps (52 on each rail). ``make checks-rse_top`` compares the committed feed points with those that the routed top's DEF gives and fails on a difference or on fewer than 104 bumps; it fails on a copy of the top's DEF cut to 382.32 um (91 bumps).
     - ``make bump-check-rse_top`` in ``release_1_3_clone``, sign-off ir of ``top_signoff_9``
   * - D2
     - The table Vertical tracks counts the long wires across the channel against the raw tracks (770 of 1,987, 39%), while the router sees 1,490 after its 25% adjustment (52%). The table passed while release 1.2's global route overflowed by 767 tracks in the channel, and a narrower channel would add to that.
     - medium
     - The budget is taken where the routes are fullest, at the south end's edge and in the channel beside the GID macros (``u_gid``) of ways 1 and 3, against the router's adjusted capacity, with every class of net from the congestion map. The two causes found there are removed: the scan hops that the stitch on the tree had made long, and the port buffers and port-path cells that were legalized outside the south end.
     - shard global route, ``shard_route_16``
   * - D3
     - The top's ``clk`` pin is placed at the die's middle on M5 without the strap check that the other pins get. A die from 642.4 to 643.4 um wide puts it on an M5 strap.
     - low
     - The clock pin takes the first M5 track east of the middle that is clear of the straps, and the floorplan check fails on any M5 pin in a strap's track.
     - ``make check-floorplan-rse_top``
   * - E1
     - The change adds one scan flop to the chain of the ``miss_drop`` register. Chains 0 to 7 hold 6,588 flops each and do not invert, and the integration notes promise that lengths and sense hold from release to release. The new flop has only QN, so its chain would hold 6,589 flops and invert. A test program of release 1.3 compares ``scan_out[k]`` with the uninverted pattern one shift early and fails good silicon, while the scan flush, which traces length and sense from the netlist, still passes.
     - high
     - An inverter on the hop after the new flop keeps the chain's sense. The chain's new length stands in the integration notes, the release notes and the chain list of the hand-off views.
     - ``make scan-flush-rse_top`` on the changed netlist, the chain list that ``make handoff`` prints, compared with the integration notes
   * - E2
     - A pending row covers only its own configuration's name, so the IR tool row of ``rse_top`` does not cover ``rse_top_not_steered_drop``. Sign-off of the changed top gives VSS 2.54% at ``u_shard6`` again and ends SIGNOFF FAIL with the cause unlisted.
     - medium
     - The tool row is listed again under the new name, with the changed top's figures and its own stand-in analyses (the split-pin and flat drops on the changed top).
     - sign-off ir of the changed top, ``make checks-rse_top_not_steered_drop``
   * - E3
     - Without ``clock_tree`` in the frozen table's ``keep``, the new flop could hang on another leaf, or a leaf buffer be upsized, with every kept item and cell goal passing; only the top's 4.3 ps of hold margin would notice.
     - medium
     - ``clock_tree`` is kept, with the new flop alone under ``except`` and its reason, and the resized cells are bounded by a goal.
     - sign-off frozen and goals of the changed top
   * - E4
     - Synthesis and the equivalence check read ``rtl/`` and ``constraints/`` relative to their own folder, and the sign-off configuration takes ``design.json`` from the project's root. A patched copy of ``rtl/`` alone leaves synthesis, bench, coverage and mutants on release 1.3's RTL, and equivalence then fails on the drop register, ``csr_rdata[1:0]`` and the new flop.
     - high
     - make copies every source that these read (``rtl/``, ``tb/``, ``tests/``, ``tools/``, ``constraints/``, ``design.json``) to ``build/eco/not_steered_drop/``, applies both patches there and runs the copy's own scripts. The copy's ``design.json`` names the copy's files.
     - ``make eco-not_steered_drop`` from a clean checkout, sign-off equiv and rtl of the changed top, ``make eco-equivalence-not_steered_drop``

The first review also checked these points, which held: the select hash's block property for the bulk reload, fixed latency giving in-order results and a one-hot merge, the 20-entry queue against the credit, the 64-bit word layout, the stage timing of the SRAM read with its compare and of the rule-table read, and the IR split adding up to 3% at 1.25 times virus power.
