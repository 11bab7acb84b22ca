Shard protocol models
=====================

The lookup shard keeps a cuckoo table of four ways and a stash, and its insert engine moves entries while lookups read the same buckets. Two Murphi models check the rules that make this safe. The message model covers the engine's command handling: probes, updates, walks, leftovers after a delete, and several reload keys in flight. The pipeline model runs the shard cycle by cycle: lookups at any cycle, the read slot, the stash compare three cycles later, relocation writes under the retry rule, the release of the stash slot one cycle after the write, the retry itself and ``lk_hold``. Both run with ``make model``, outside CI, and need the ``rumur`` package on your path. The generated C and the checkers go to ``build/protocol/``.

The rules that the models check are those of the interface specification (Barletta-RSE interface, sections Commands, Table behaviour, Ordering and Shard ports) and of the Barletta-RSE specification, section Shard. Decisions that the models forced are listed below as rules for the specification.

Running the models
------------------

``make model`` generates each checker with four threads, compiles it with ``-O2 -mcx16`` and runs it with a limit of five minutes. A model that reports an error, crashes, runs out of time or ends without the line ``No error found`` fails the target. The log of each run is ``build/protocol/NAME.log``. An error log holds the full trace, one rule firing per cycle in the pipeline model.

.. list-table:: Results on four threads
   :header-rows: 1

   * - model
     - sizes
     - states
     - check time
   * - ``shard_messages.m``
     - 2 ways of 2 buckets, 3 keys, 2 values, stash of 3, 2 moves per walk, 2 reload keys in flight, every bucket hash
     - 6,359,576
     - 50 s
   * - ``shard_pipeline.m``
     - 2 ways of 2 buckets, 4 keys, stash of 3, 3 moves per walk, hold limit 4, window gap 4, window latency up to 2 cycles
     - 1,730,012
     - 35 s

Generating and compiling both takes about 13 s more.

Message model
-------------

Each way is a process with a one-deep request channel and a one-deep answer channel. The engine sends reads, writes and victim copies to the ways, the ways answer in any order, and a victim travels on the relocation bus to the stash, which takes it into its lowest free slot. A host issues INSERT, DELETE, SEARCH and RELOAD with any key and value and checks every outcome against the table behaviour of the specification. The bucket hashes are chosen freely at the start, so every way in which three keys can share buckets is covered.

A message that its receiver does not expect in its state is an error: probe data that no probe waits for, a write acknowledgement that no update or walk step waits for, a victim that arrives at a full stash, and a request to a way whose channel is busy.

The model checks these properties:

- Ownership. A key is in at most one bucket and at most one stash slot. Where it is in both, the stash copy is in motion and holds the same function and vport.
- Data. After each command every key holds the value that the command's outcome predicts, and no other key changed. FULL leaves the table as it was.
- Placement. Every stored key sits in one of its own buckets.
- Reserve. A victim never arrives at a full stash, and between commands at least one stash slot is free.
- Deadlock. Every reachable state has a rule that changes it, which the checker tests by default.

It leaves out timing (the pipeline model has it), CLEAR, READ_LOC, WRITE_LOC and parity, and it keeps two keys in flight where the RTL may keep more. It copies a victim with a way access of its own, where the RTL takes the victim from the walk step's read. The walk runs alone, so both see the same entry.

Pipeline model
--------------

The pipeline model has one rule, a clock cycle, with the lookup of the cycle three slots ahead and the top's window as its choices. A lookup on the pins in cycle c reads all four ways in slot R = c + 2, compares the stash in R + 3 and leaves the pins in c + 9. ``lk_next`` is modelled by letting the engine see the occupancy of slot w + 1, and nothing later, when it decides slot w. The engine reads in free slots and gets its data back three cycles after the read. Every walk step reads the buckets of the entry in motion, the first step included, and the victim is copied into the stash at the end of the cycle in which that read's data comes back.

A relocation write of the entry E in slot w frees E's stash slot at the end of cycle w + 1, so a lookup that read in w - 2 still finds E in its stash compare in w + 1. Only the lookup that read in w - 1 can miss E. The engine writes in slot w only when the slot is free, and, if the lookup that read in w - 1 has its index in the written way equal to the written index, only when slot w + 1 is free as well. It makes no other relocation write before w + 4. The hit select flags overlaps by written way and index, independently of the engine, and runs the retry: a read in w + 1 and a stash compare in w + 4.

The engine runs a fixed loop of eight commands that returns to its starting table: INSERT X (a walk of three moves that leaves C in the stash), DELETE X (a plain write, then C placed by a relocation write), then plain deletes and inserts. The top leaves three empty slots when it sees ``lk_hold``, within two cycles, and no other window for four cycles after it.

The model checks these properties:

- Ownership, as in the message model, every cycle.
- Data. A lookup of a key that was present in a bucket or the stash in every cycle from its read slot to its last stash compare hits. A lookup that hits found a key present in at least one of those cycles.
- Order. The last stash compare of every lookup is in cycle c + 7 at the latest, so its merge in c + 8 loads the output register in time.
- At most one retry. No lookup that has been retried is flagged again, and the retry slot never holds a lookup.
- Bounded wait. A pending engine access waits at most ``HOLD_LIMIT + WINDOW_GAP + HOLD_LATENCY + 4`` cycles. With the shard's figures this is 64 + 16 + the top's latency + 4.

It leaves out updates of a value (every key keeps one value, the message model checks values), RELOAD streams, CLEAR, parity and WRITE_LOC duplicates. Each probe reads all ways in one slot. The hold limit and window gap are scaled down from 64 and 16, which shortens the counters but does not change the order of events.

Findings
--------

With the rules below, both models pass. Each model was then run once on a copy with one rule broken (the copies are made in ``build/protocol/`` and not kept), and each failed.

.. list-table:: Runs with a broken rule
   :header-rows: 1

   * - model
     - rule broken
     - result
   * - pipeline
     - stash slot freed at the end of w, retry still only for R = w - 1
     - "lookup of a key present throughout missed" after 129,114 states (test P1, lookup in c = w - 4)
   * - pipeline
     - no retry after an overlapping relocation write
     - "lookup of a key present throughout missed" after 146,831 states (test P1)
   * - pipeline
     - retry slot w + 1 not kept free
     - "retry slot taken by a lookup" after 94,896 states
   * - pipeline
     - retry slot w + 1 not kept free, and the retry dropped when a lookup takes it
     - "lookup of a key present throughout missed" after 163,985 states
   * - pipeline
     - ``lk_hold`` counts only cycles whose slot holds a lookup
     - "a pending engine access completes" fails after 736,053 states (test P2)
   * - pipeline
     - relocation writes two slots apart instead of four
     - no error, with the same 1,730,012 states; see rule S5
   * - messages
     - an absent reload key inserts as soon as its own probe ends
     - "RELOAD lost or missed a key" after 317,295 states (test M1)
   * - messages
     - a walk that reaches the move limit ends FULL
     - "FULL changed the table" after 2,927,797 states (test M2)
   * - messages
     - answers tagged with the key's position in a queue that shifts
     - "probe data that no probe waits for" (rule S1)

Freeing the stash slot one cycle after the write is what limits the retry to the lookup that read in w - 1. A lookup that read in w - 2 could not be retried in time anyway: its retry would compare the stash in w + 4, which is its shard cycle 8, and merge in cycle 9, too late for the output register.

The top's window was also cut to two empty slots on a copy, and the pipeline model passed with 1,772,756 states. With the present rule, a relocation write in the second empty slot has no lookup before it to disturb. The interface keeps three slots.

At this size the models cannot tell the walk that starts with two free stash slots from one that starts with one: copies of both models with the rule of one passed too. A victim that finds the stash full needs a fourth key in collision, and the message model with four keys ran past five minutes. The top's testbench covers the rule (test M2).

Rules for the specification
---------------------------

The models needed these decisions. Each is written as it should stand in the specification.

S1
   Every engine access carries the tag of the key it serves. A reload key keeps one tag from its probe to its last write, and the engine keeps the age order of its keys apart from the tags. When keys were kept in a queue that shifts as the oldest finishes, an answer to a younger key's probe reached the key that took its place.

S2
   A reload key that is absent waits until it is the oldest key in flight and every access already sent has been answered. Younger keys send nothing meanwhile. When the insert starts, the younger keys lose their probe results and any write not yet sent, and are probed again after the insert. Two absent keys that find the same empty bucket are the smallest failing case: without the wait the younger is written first and the older overwrites it.

S3
   A leftover that the engine places after a delete is in motion from the moment its write is sent until its slot is freed, one cycle after the write. A lookup that meets both copies takes the bucket, by the hit priority rule, and both hold the same entry.

S4
   A walk step reads the buckets of the new entry in motion only after the previous relocation write. Leftovers after a delete are placed one at a time, and each one's buckets are read after the previous placement, so that two leftovers never pick the same empty bucket.

S5
   With rule S4 and read data back three cycles after the read, two relocation writes are at least five slots apart, so the spacing of four slots between relocation writes never holds the engine back. The spacing applies to every relocation write and stays in the RTL as a check: it becomes necessary as soon as the engine reads a mover's buckets ahead of the write.

S6
   The hit select flags the lookup whose read slot is w - 1 when the written way and index match its bucket, whatever the key. It checks a retry read in w - 1 as well as a first attempt, and a second flag on one lookup is an error that the RTL asserts.

S7
   ``lk_hold`` counts every cycle in which an access is ready and not made, whatever held it back, and is cleared only when that access is made. A pending access then completes within 64 + 16 + L + 4 cycles, where L is the number of cycles the top takes to leave empty slots after it sees ``lk_hold``.

Test cases
----------

Each trace is a test for the shard unit testbench. Keys are chosen with the reference model's hashes, and the bench drives ``lk_next`` one cycle ahead of ``lk_valid``. Cycles are pin cycles, and w is the slot of the relocation write, which you can find from the macro write enables. A lookup on the pins in cycle c reads in slot c + 2. The compact form is in ``tests/cases/protocol_cases.txt``.

P1, lookup that overlaps a relocation write
   Fill the four buckets of X with A in way 0 and other keys in ways 1 to 3, with the stash empty. Send INSERT X. Run the test once for every lookup cycle c from the command's transfer to 40 cycles later, with one lookup of X in cycle c and no other lookup. Every lookup from the cycle in which X enters the stash must hit. The lookup in c = w - 3 reads in w - 1, before the write, and compares the stash in w + 2, after X left it, so it must hit with ``res_retried`` set, nine cycles after ``lk_valid``. The lookups in c = w - 4 and c = w - 5 compare the stash in w + 1 and w, while X is still there, and must hit without a retry. Repeat with lookups of A, which must hit in every run.

P2, relocation held back by periodic lookups
   Set up P1 with A as the victim. Before INSERT X, start lookups of A in every other cycle (A, none, A, none) and keep them going. Every free slot w then has a matching lookup in w - 1 and a lookup in w + 1, so the write must wait. Leave three empty pin cycles whenever ``lk_hold`` is high, no more often than every 16 cycles. ``lk_hold`` must rise after 64 cycles of waiting, the write must go in the window, and INSERT X must complete. Repeat with the pattern A, A, another shard's lookup, in which a slot is free every third cycle.

M1, two absent reload keys with one empty bucket
   Choose two keys of this shard, k1 before k2 in a RELOAD, that are absent, share the way 0 bucket, and have every other bucket full. The way 0 bucket is empty. Run RELOAD over a range that holds both. Both keys must be present once afterwards, with their own vports. Repeat with k1 present in way 1 at index 40 and k2 absent with its four buckets full, way 1 at index 40 among them. Both must be present once with the new vports, and k1 must not be in the stash.

M2, walk that reaches the move limit
   Load keys so that an insert needs more than 16 moves, with the stash empty. Send INSERT. The outcome must be DONE, the inserted key and every key present before must be found, exactly one stash slot must hold a leftover, and at least two slots must be free. Then fill the stash with leftovers until fewer than two slots are free, which leaves 11 leftovers, slot 11 among them, and send an insert that needs a walk. The outcome must be FULL and the table and stash must be unchanged.

M3, leftover placed after a delete
   Leave C in the stash as in the pipeline model's first command, then delete a key that frees one of C's buckets. C must be written to the lowest empty way of its buckets and its slot freed. Run lookups of C in every cycle around the write, and every one must hit. Only the lookup in c = w - 3 is retried.
