Barletta-RSE specification
==========================

Barletta-RSE is the receive GID steering engine of the container RoCE NIC. For every received header it finds the destination GID and the VXLAN network ID (VNI), looks the pair up in a cuckoo hash table split over eight shards, applies the rule of the function that the entry names, and returns a 48-bit steering descriptor. It takes one header per core clock at 1.125 GHz and returns the descriptors in header order, 17 cycles after their headers.

The engine is built on ASAP7 in two levels. The shard (``rse_shard``) is a hardened block that the top places eight times, as ``u_shard0`` to ``u_shard7`` from west to east. The top (``rse_top``) holds the parser, the dispatcher, the result merge, the rule table, the maintenance sequencer and the register port. The engine comes to about 184,000 cells after synthesis (206,000 in the first estimate) and 65 SRAM macros.

What can be seen at the ports and registers is specified in the Barletta-RSE interface, and this document does not repeat it. Sections of the interface are named where they apply.

Data flow
---------

A header transferred on the header link is registered at the port with its tag. The parser classifies it and forms the 152-bit key in one cycle. The dispatcher computes the shard-select hash, tells the chosen shard one cycle ahead on ``lk_next``, and then broadcasts the key to all eight shards with ``lk_valid`` high for the chosen one only. The shard reads the four buckets of the key in one macro cycle, compares them beside the macros, merges the way results with its stash at the south end of the strip, and presents the result on its pins exactly 9 cycles after the key. Because every lookup takes the same time, at most one shard presents a result in any cycle, and the top merges the eight result buses with an OR. The rule table then gives the drop and mirror rules of the entry's function, and the descriptor enters a 20-entry queue.

The tag, the header form and the flags of empty slots travel beside the lookup in a delay line at the top and never enter a shard. A header that is not steered gets no lookup, keeps its slot and leaves in order.

Maintenance starts at the register port on ``mgmt_clk``. Every register except ID and PORT_STATUS is held in the core and reached through a four-phase handshake. The maintenance sequencer sends commands to the shards on a broadcast command bus, collects their responses, and reads and writes the rule table in empty slots of the header pipeline. Each shard's insert engine carries out its commands in the macro slots that lookups leave free.

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 20 80

   * - unit
     - contents
   * - ``rse_ingress``
     - port registers of the header link, and ``hdr_ready`` from the queue credit, the claimed empty slots and the reset
   * - ``rse_parser``
     - classification of the header and selection of the GID and VNI
   * - ``rse_dispatch``
     - select hash, lookahead register, key and valid broadcast register, empty slots for ``lk_hold`` and rule-table accesses
   * - ``rse_merge``
     - OR of the eight result buses and the sideband delay line (tag, form, slot flags)
   * - ``rse_rules``
     - rule table (``fakeram7_256x32``), drop and mirror rules, descriptor forming, default action on a miss
   * - ``rse_outq``
     - 20-entry descriptor queue and the credit behind ``hdr_ready``
   * - ``rse_maint``
     - core register map, command start and broadcast, response collection, rule-table accesses, counters
   * - ``rse_csr``
     - management side of the register port: ID, PORT_STATUS and forwarding to the core
   * - ``rse_cdc``
     - four-phase handshake between ``mgmt_clk`` and ``clk``
   * - ``rse_reset_ctrl``
     - reset synchronizer and reset pipeline of each clock domain
   * - wrappers
     - ``rse_sram_256x32``, ``rse_sync``, ``rse_reset_sync``, ``rse_clock_gate``

.. list-table:: Units of the shard
   :header-rows: 1
   :widths: 20 80

   * - unit
     - contents
   * - ``rse_bucket_hash``
     - bucket hashes H0 to H3 of a key
   * - ``rse_way`` (4)
     - macro pair of one way, address and data selection, 153-bit comparator and parity check, placed beside its macros
   * - ``rse_stash``
     - ``STASH_DEPTH`` entries in flops, compare, allocation of the lowest free slot
   * - ``rse_hit_select``
     - merge of the ways and the stash, overlap detection, retry, delay to the fixed latency
   * - ``rse_insert_engine``
     - commands, probes, relocation walk, bulk reload, clear walk, slot scheduling, ``lk_hold``
   * - ``rse_engine_reload``
     - reload keys in flight, their tags, and the choice of each way's access during a reload
   * - wrappers
     - ``rse_sram_256x128``, ``rse_sram_256x64``, ``rse_clock_gate``

Pipeline
--------

Top cycles are counted so that a header transferred at the end of cycle -1 is in the ingress register in cycle 0. Shard cycles are counted from the cycle in which the key is on the shard's pins, which is top cycle 4.

.. list-table:: Top pipeline
   :header-rows: 1
   :widths: 10 18 72

   * - cycle
     - unit
     - work
   * - 0
     - ``rse_ingress``
     - header, tag and valid in the port register (a gated register, enabled by the transfer)
   * - 1
     - ``rse_parser``
     - classification, GID and VNI selection; key and form code registered
   * - 2
     - ``rse_dispatch``
     - select hash; one-hot shard valid registered
   * - 3
     - ``rse_dispatch``
     - lookahead register drives ``lk_next`` of every shard
   * - 4
     - ``rse_dispatch``
     - broadcast register at the middle of the row drives ``lk_key`` and ``lk_valid``
   * - 5 to 13
     - ``rse_shard``
     - shard cycles 1 to 9; result on the shard pins in cycle 13, ORed and registered at its end
   * - 14
     - ``rse_merge``
     - merged result in the merge register; its function addresses the rule table
   * - 15
     - ``rse_rules``
     - rule word out, drop and mirror rules, descriptor formed
   * - 16
     - ``rse_outq``
     - descriptor register at the head of the queue, ``desc_valid`` high

.. list-table:: Shard pipeline
   :header-rows: 1
   :widths: 10 20 70

   * - cycle
     - place
     - work
   * - 0
     - pins
     - ``lk_valid`` and ``lk_key`` from the top's broadcast register; ``lk_next`` was high in cycle -1
   * - 1
     - south port registers
     - key and valid registered at the port; H0 to H3 computed
   * - 2
     - channel
     - index registers beside each way drive the macro addresses; this is the read slot R
   * - 3
     - ways
     - macro data out; 153-bit compares and parity checks beside the macros; way results (hit, func, vport, perr) registered
   * - 4
     - channel to south
     - way results travel south and are registered at the south end
   * - 5
     - ``rse_stash``
     - stash compare, S = R + 3, with the stash as it stands in cycle 5; its result (hit, slot, function and vport) registered
   * - 6
     - ``rse_hit_select``
     - merge of the way results and the stash result
   * - 7 to 8
     - ``rse_hit_select``
     - delay to the fixed latency; a retry compares the stash in cycle 7 and merges in cycle 8
   * - 9
     - pins
     - ``res_*`` from the output register

The shard takes 9 cycles from its input pins to its output pins, with or without a retry, which meets the 9-cycle bound set by the receive buffer. The engine takes 17 cycles from the header transfer to ``desc_valid`` with the queue empty, one cycle under the 18-cycle bound. Only the way results (hit, function, vport and parity error) travel south. The 768 bits read in each lookup stay beside their macros.

The clock period is 888.9 ps. The table gives the stages that have a fixed part, at the SS corner. What is left is the period less the 25 ps setup uncertainty, the launch delay (about 50 ps for a flop) and the capture setup (about 30 ps for a flop). The SRAM figures come from the single-corner macro views and are estimates.

.. list-table:: Stage margins
   :header-rows: 1
   :widths: 14 40 22 24

   * - cycle
     - path
     - fixed part
     - left for logic and wire
   * - top 1
     - ingress register to key register
     - none
     - about 780 ps
   * - shard 2
     - index register to macro address
     - macro setup 50 ps
     - about 760 ps
   * - shard 3
     - macro output to way result register
     - clock-to-output 218 ps
     - about 615 ps
   * - shard 4
     - way result register to south register
     - up to 290 um of wire
     - about 780 ps, of which the wire takes about 160 ps
   * - top 14
     - merge register to rule-table address
     - macro setup 50 ps
     - about 760 ps
   * - top 15
     - rule-table output to descriptor register
     - clock-to-output 218 ps
     - about 615 ps

The two stages that cross the row (top cycles 4 and 13) are split between the top and the shard by the shard's port budgets, derived under `Port budgets`_.

Key, parser and hashes
----------------------

The key is ``{VNI[23:0], GID[127:0]}``. The header forms, the byte offsets of every combination of tags and IP versions, and the headers that are not steered are listed in the Barletta-RSE interface, section Header forms. The parser decides all of them in one cycle. It checks the fixed fields at the two possible EtherType offsets (12 and 16), selects the GID from the positions listed in the byte-offset table, and marks a header as not steered when a field that its form needs lies at byte 128 or beyond.

The select hash (3 bits) and the bucket hashes H0 to H3 (8 bits each) are linear over GF(2). Their rows are listed in the Hash matrices document. That document and the RTL package are generated by ``scripts/gen_hash.py``, and the reference model uses the same rows. The generator accepts a draw only when it has these properties, each for the reason given:

- The select hash is the identity on ``key[2:0]``, so eight consecutive keys that start at a multiple of eight go to eight different shards. The bulk reload relies on this.
- The select hash and each bucket hash are independent, also on the VNI bits alone. Every key of a shard has the same select value, and without this the keys of one shard would crowd into a fraction of each way's buckets. One GID over many VNIs spreads over the shards and the buckets.
- All 35 rows are independent on ``key[34:0]``, so consecutive IPv4 host addresses and IPv6 interface IDs spread over the shards and the buckets.
- Every key bit feeds the select hash and each bucket hash.

Shard
-----

Ways and entries
~~~~~~~~~~~~~~~~

Each shard has four ways of 256 buckets. A way is a ``fakeram_256x128`` that holds the GID and a ``fakeram_256x64`` that holds the meta word, with the same address and the same enables. One access of the pair is a way access. The meta word is laid out as follows.

.. list-table:: Meta word
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - use
   * - 63
     - valid
     - the bucket holds an entry
   * - 62
     - meta parity
     - makes the whole 64-bit word even
   * - 61
     - GID parity
     - makes the 128-bit GID word and this bit even
   * - 60:44
     - reserved
     - written as 0
   * - 43:32
     - vport
     - virtual port
   * - 31:24
     - func
     - function
   * - 23:0
     - VNI
     - ``key[151:128]``

On every read a way reports a parity error when the GID word and its parity bit, or the meta word, have odd parity. A way with a parity error does not hit, for a lookup or for a command. A bucket is empty when its valid bit is 0, whatever its parity.

Slots
~~~~~

The macros are single-ported. In each cycle each way is read for a lookup, used by the insert engine (read or write), or idle. A lookup reads all four ways in its read slot R. A slot with no lookup is free, and the engine may use each way in it on its own. A lookup on the pins in cycle c reads in slot c + 2, and its ``lk_next`` is high in cycle c - 1. The engine therefore decides its access for slot w in cycle w - 1 from registers only: the port register tells it about slot w, and the registered ``lk_next`` about slot w + 1.

In one slot the engine writes at most one entry, which travels up the channel on the 192-bit write bus from one write register that drives all eight macros. The engine's key takes the lookup key spine, which a free slot leaves idle. The spine carries ``key[151:32]`` to the ways, and each way takes its own ``key[31:0]`` on 32 wires of its own. In a lookup all four carry the lookup key's low bits. Reload keys differ only in those bits, so in one slot each way can be read for a different reload key. The shard has one bucket hash unit, which takes the slot's ``key[151:32]`` and each way's ``key[31:0]``, and the engine keeps the indices of a key from the slot in which its probe issues. The vertical wiring is counted under `Vertical tracks of the shard`_.

Hit select and stash
~~~~~~~~~~~~~~~~~~~~

The stash holds ``STASH_DEPTH`` (12) whole entries (key, function, vport and valid) in flops, each with a state of free, in motion or left over, and with the results of the GID and meta parity checks of an entry that came from a bucket. It is compared against the lookup key in cycle 5, S = R + 3, when the way results arrive at the south end. The compare's result (hit, slot, function and vport) is registered, and the hit select merges it with the way results in cycle 6. The compare and the merge are split over two cycles for timing. The lowest free slot is always allocated.

A lookup hits in way 0, 1, 2 or 3 in that order of priority, and then in the lowest stash slot. Several matches occur only after a location write has placed one key twice, or while an entry in motion is in a way and in the stash at once. In the second case both hold the same entry. This includes a leftover placed after a delete, which is in motion from its write until its slot is freed. A stash slot whose entry failed a parity check never hits, and a lookup whose key matches it reports a parity error. The lookup's ``res_perr`` is the OR of the four ways' parity errors and of that stash report in the attempt whose result is used. A command that finds a key stored twice updates or deletes it at its first place in this order.

Insert engine
~~~~~~~~~~~~~

The engine runs one command at a time, and ``cmd_ready`` is low while it is busy or clearing. The commands and their outcomes, bucket by bucket, are specified in the Barletta-RSE interface, sections Commands and Table behaviour. The engine carries them out with these steps:

- A probe reads the four buckets of a key, each way possibly in a different free slot, and compares the stash. Insert, delete and search all probe, so a key held in the stash is updated or freed there. The key goes through the shard's bucket hash, and the engine keeps the four indices from that pass, since it has no hash unit of its own.
- An update in place, a delete, a location write and the insert of a new key into an empty bucket are plain writes. Each needs one free slot.
- An insert that finds all four buckets full starts a walk only when at least two stash slots are free, and otherwise ends with FULL and changes nothing. The key enters the lowest free stash slot and becomes the entry in motion.
- A walk step probes the entry in motion, reading its four buckets again, the first step included. If one of them is empty, the entry is written into the lowest such way, its stash slot is freed and the walk ends. Otherwise the victim is the entry in way v, where v is 0 at the first step and one more, modulo 4, at each later step, taken from that same read. The victim's whole entry comes south over the 192-bit relocation bus into the lowest free stash slot, the entry in motion is written into the victim's bucket, its stash slot is freed one cycle later, and the victim becomes the entry in motion. The victim's two parity checks follow it a cycle later into its stash slot. A victim that failed either check stays detectably bad: its slot never hits, and the engine writes it into a bucket with its parity bits as they were read, so that the bucket fails the same check. Only a WRITE_LOC or a CLEAR removes it.
- A walk step reads the buckets of a new entry in motion only after the previous relocation write, so no read can see a bucket that the walk is about to change.
- After ``MAX_KICKS`` (16) moves the walk stops without probing the last victim's buckets, and the entry in motion stays in the stash as a leftover. The insert still ends with DONE.
- After a delete that found its key, each leftover, in ascending slot order, is probed and written into the lowest empty way of its four buckets if there is one. Leftovers are placed one at a time, each probed after the previous placement, so two of them never take the same bucket. A delete that ends with NOT_FOUND skips this pass.

A walk holds at most two stash slots at once (the entry in motion and the victim being copied), and the entry that it leaves behind stays in the slot of its last victim. The rule of two free slots at the start is therefore enough for the whole walk, so an insert that starts always ends with DONE and never has to be undone, and up to 11 leftovers can stay, so every slot can hold an entry. Only one walk runs at a time.

Relocation and retry
~~~~~~~~~~~~~~~~~~~~

A relocation write puts an entry from the stash into a bucket: a walk step, the end of a walk, or a leftover placed after a delete. It is the only write that can hide an entry from a lookup. For a relocation write of the entry E in slot w, the victim is in the stash from cycle w + 1 at the latest, and E's stash slot is freed at the end of cycle w + 1, one cycle after the write. A lookup with read slot R compares the stash in cycle R + 3:

- With R at most w - 2, the stash compare is in cycle w + 1 at the latest and finds E in the stash.
- With R at least w + 1, the read finds E in its new bucket.
- With R equal to w - 1, the read sees the old bucket and the stash compare, in cycle w + 2, comes after the free, so the lookup can miss E. It is affected only when its index in the written way equals the written index.

The engine makes a relocation write in slot w only under this rule:

#. Slot w is free.
#. If the lookup that reads in slot w - 1 has its index in the written way equal to the written index, slot w + 1 is free and is kept for its retry. The retry reads the four buckets again in slot w + 1 and compares the stash again in cycle w + 4.
#. No other relocation write is made before slot w + 4. The spacing applies after every relocation write, so a retry can never be affected.

A retried lookup keeps its first result when the first attempt hit, and otherwise takes the retry's result and sets ``res_retried``. Slot w - 1 is the lookup's cycle 2, so the retry reads in cycle 4, its way results reach the south end in cycle 7 together with its stash compare, and it merges in cycle 8, in time for the output register. The latency stays at 9 cycles and the header stream is never delayed. A lookup that read in w - 2 could not be retried in time, which is why E keeps its stash slot for one cycle after the write. Plain writes need no retry, because a lookup that read before them returns the earlier state, which the interface allows (section Ordering).

The hit select finds the affected lookup on its own, from the written way and index and the indices of the lookup that read in w - 1, whatever its key. It checks a retry that read in w - 1 as well as a first attempt, and a lookup that would need a second retry is an error that the RTL asserts. A walk step reads only after the previous relocation write and its data comes back three cycles after the read, so relocation writes are at least five slots apart and the spacing of four never holds the engine back. It is kept as a check, because it becomes necessary as soon as the engine reads ahead of a write.

Waiting for a slot and lk_hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine counts the consecutive cycles in which it has an access pending that it could not issue, whatever held it back: the slot taken by a lookup, the retry slot taken, or the spacing of relocation writes. The count is cleared when the access is made and in every cycle in which the engine has no access pending. ``lk_hold`` rises in the cycle after the 64th consecutive held cycle and falls in the cycle after the access issues. Counting every held cycle matters: traffic that leaves a free slot now and then but always occupies the retry slot would otherwise hold a relocation back forever without ever raising ``lk_hold``.

When any shard's ``lk_hold`` is high and no window was made in the last 16 cycles, the top holds ``hdr_ready`` low for three adjacent cycles. Every shard then sees three adjacent empty read slots. A write in the second or third of them has no lookup in its own slot or the slot before it, so any access, a relocation write included, goes through in that window with no retry. Under the present relocation rule two empty slots would be enough, and the interface keeps three.

A pending access is therefore made within about 91 cycles, whatever the traffic: 64 cycles of waiting, one cycle for the top to register ``lk_hold``, up to 16 cycles until a window may start, and 10 cycles from the claim of the window to the third empty read slot at the shard. Windows cost at most 3 slots in 19 while a shard keeps ``lk_hold`` high. A command therefore completes even when every header looks up the key that it changes.

Bulk reload
~~~~~~~~~~~

A bulk reload (RELOAD) is sent to every shard with a base key, a count, a function and a base vport. Each shard derives its own keys. After the addition to ``key[31:0]``, every aligned block of eight keys (equal ``key[31:3]``) holds exactly one key whose select hash equals the shard's ``shard_id``, because the select hash is linear and the identity on ``key[2:0]``. The shard inserts those keys that lie within the count, in ascending order, with the vport stepping with the key.

The engine keeps several reload keys in flight and schedules each way on its own. Every access carries the tag of the key it serves, a key keeps one tag from its probe to its last write, and the age order of the keys is kept apart from the tags, so an answer always reaches the key that asked for it. In a free slot the engine makes at most one update write, for the oldest key, and reads each other way for the probe of a younger key, with that key's ``key[31:0]`` on the way's own wires.

While a reload runs, a way that has no probe read or write in a slot that the engine gets reads the oldest key's bucket again and drops the result. Every memory of the shard is then accessed in every such slot. This is deliberate, because it is the load against which the power grid is signed off. When every key of the range is already present and lookups run at full rate, every macro of the shard is accessed in every cycle, which is the power virus.

A key in flight that turns out to be absent needs an insert, and it stops the stream. It waits until it is the oldest key in flight and every access already sent has been answered, and the younger keys send nothing meanwhile. When the insert starts, the younger keys lose their probe results and any write not yet sent. The insert runs with its walk alone, and the younger keys are then probed again. No write for one key in flight can then land in a bucket that another key in flight has probed, and a walk can never move an entry whose update is still queued. Two absent keys that find the same empty bucket are the smallest case that needs the wait: without it the younger is written first and the older overwrites it.

Clear walk
~~~~~~~~~~

After a reset and on CLEAR, the engine writes zeros to all 256 indices of its eight macros, all four ways in each free slot, and empties the stash. ``shard_ready`` is low during the reset and during every clear walk, a CLEAR command's included. After a reset no headers arrive until every shard is ready, so the walk takes 256 cycles.

The shard's ``all_access`` output is high in cycle c + 2 when all eight macros had their chip enables high in cycle c. The top counts the cycles in which all 65 memories were accessed, for the virus run.

The relocation and retry rule, the ``lk_hold`` window and the in-flight rule of the reload are model-checked. The models, and what they leave out, are described in the Barletta-RSE protocol models.

Memories
--------

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 20 18 8 18 18 18

   * - macro
     - use
     - count
     - size (um)
     - full-access power
     - power in the view
   * - ``fakeram_256x128``
     - GID word of a way
     - 32
     - 16.72 x 84.0
     - 3.0 mW
     - 3.03 mW
   * - ``fakeram_256x64``
     - meta word of a way
     - 32
     - 16.72 x 42.0
     - 1.8 mW
     - 3.03 mW
   * - ``fakeram7_256x32``
     - rule table
     - 1
     - 8.36 x 42.0
     - 1.1 mW
     - 3.03 mW

Every macro has its signal pins on its west edge, on M4, its supply pins as M4 stripes across its width, and obstructions up to M4. Its clock-to-output is 218 ps and its input setup 50 ps. The views are abstracts with one timing and power table, so every SRAM timing, power and IR figure in this project is an estimate. A shard holds 8,427 um2 of macros.

The power views charge 1.345 pJ on each clock edge, about 3.03 mW at 1.125 GHz, whatever the size. The power run therefore takes its SRAM views from copies made at build time by a committed script, with only the power tables scaled to the full-access figures in the table.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 22 62

   * - clock
     - frequency
     - clocks
   * - ``clk``
     - 1.125 GHz (888.9 ps)
     - lookup path, shards, maintenance, rule table, core side of ``rse_cdc``
   * - ``mgmt_clk``
     - 200 MHz (5 ns)
     - ``rse_csr`` and the management side of ``rse_cdc``

The two clocks are asynchronous. Only ``rse_cdc`` crosses between them, with request and acknowledge each through a two-flop ``rse_sync`` and data held stable while the request or acknowledge is high. In the shift mode both clocks run at 100 MHz from their own ports and stay asynchronous.

Clock gating uses ``rse_clock_gate`` (an ``ICGx1_ASAP7_75t_R``) at both levels, with its test enable on ``scan_en``. The top gates its wide enabled registers (the 1,024-bit ingress register, the key and command broadcast, staging registers and the rule and result registers), and the shard its wide enabled registers.

The core clock enters the top at the middle of the south edge. Its tree is balanced against the insertion delay inside the shards, so that skew stays within 100 ps across the hierarchy. Inside a shard the tree leaves sit in the channel and are spread along its length, not bunched at the macro pins.

The registers that capture input ports are clocked one tree stage before the rest. An input's hold check counts from the mean clock arrival at the registers, early derated, with a minimum input delay of zero, and its capturing register is late derated, with no common clock path to credit. The need of one header bit at FF on the routed top (``top_route_19``, data bit 918) is:

.. list-table:: Hold need of a header bit at FF
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - ps
     - sum
   * - mean arrival, early derated (the input's reference)
     - 301.5
     - 301.5
   * - port, input buffer and wire to the delay cell
     - 13.7
     - 315.2
   * - capturing register's clock, late derated, one stage early
     - 332.7
     -
   * - hold uncertainty and the scan flop's hold time
     - 8.0 + 3.2
     - 343.9
   * - need before padding (343.9 less 315.2)
     - 28.7
     -

Clocked at the mean, as in release 1.1, the header registers needed about 15 ps more, which two or three delay cells met. One stage early puts them 15.0 ps before the mean (-18.0 to +4.1 ps across the 792 padded bits), inside sign-off's window of 30 ps for registers on port paths; a second stage would reach the window's edge and, in the shard, cost 25 ps of setup. The remaining 29 ps is one delay cell a bit: the repair gave this bit one ``HB4xp67`` (41.9 ps at FF at this load), which meets hold by 13.2 ps; an ``HB3xp67`` gives about 28 ps. The header registers stand beside the header pins, within the south strip, so the port path is the input buffer and a short wire, and its delay varies little from bit to bit. The shard's command registers are treated alike, behind ``u_engine/u_command_gate``.

Resets
------

``rst_n`` and ``mgmt_rst_n`` are active low and are each handled by ``rse_reset_ctrl`` in their own domain. The port goes to ``rse_reset_sync``, two flops that assert asynchronously and release synchronously, and then through three plain flops, p1, p2 and p3. The logic of the domain is reset synchronously by p3, because no ASAP7 scan flop has an asynchronous reset. The plain flops make the assertion synchronous too. A synchronizer output that fell in the middle of a cycle would otherwise reach some flops of one register before the edge and others after it, and could leave, for example, a command request standing with its key and opcode already reset.

The ``hdr_ready`` register is cleared by p2, one cycle before the logic's reset takes effect, so no header is taken into logic that is in reset. ``hdr_ready`` is that register's output alone and changes only at a rising edge of ``clk``. A header taken at edges 1 to 3 is dropped with the rest of the pipeline. Each shard receives p2 of the core domain as its ``rst_n`` and registers it once more at its port, so that the shards enter and leave reset on the same edge as the top's logic. In test mode the synchronizer is bypassed and follows the port.

.. list-table:: Core reset, counted in clock edges after ``rst_n`` falls
   :header-rows: 1
   :widths: 12 88

   * - edge
     - effect
   * - none
     - synchronizer output low as soon as ``rst_n`` falls
   * - 1
     - p1 low
   * - 2
     - p2 low
   * - 3
     - ``hdr_ready`` low; p3 low; shard port registers of ``rst_n`` low
   * - 4
     - top core logic and shard logic reset

On release the synchronizer takes two edges and the pipeline three more, and the shards leave reset on the same edge as the top's logic. The clear walks of the shards and of the rule table then take 256 cycles each, in parallel, and ``hdr_ready`` rises when every ``shard_ready`` is high and the rule-table walk has finished, 264 cycles after ``rst_n`` rises, and 262 with ``test_mode`` high.

A core reset alone clears the tables, the stashes and the rule table, returns every core register (configuration, operands, results, status and counters) to its reset value, and drops the descriptors in flight. Configuration is held in the core only, so what software reads back is always what applies, and software writes it again after a core reset. The management side stays up, and a request to a core register gets ``csr_err`` until the core has re-armed its side of the crossing. The management side gives ``csr_err`` on its own only while the core is down, and any effect of a command that the core took before its reset is wiped by that reset. A CMD write before every shard is ready is refused by the core itself.

A management reset alone returns the management side to its reset state while lookups go on. A command that the core has already taken completes, and its answer is dropped. The full behaviour of each reset at the ports is given in the Barletta-RSE interface, sections Resets and Ordering.

Modes and test
--------------

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 18 18 52

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.125 GHz, ``mgmt_clk`` at 200 MHz
   * - ``shift``
     - 1 to shift, 0 to capture
     - 1
     - both at 100 MHz from their own ports

In the shift mode ``scan_en`` is timed as an input with the tester's 2.5 ns of the 10 ns period, into the scan flops and the clock gates, so that it settles between the last shift edge and the capture edge. Both levels have full scan. Chains never mix clocks. The RTL ties the shard's ``scan_out`` to 0 and leaves the top's own flops unstitched, and the chains are stitched in layout. Once the clock tree stands, each chain is ordered by the tree: the flops of one leaf sit together, and the chain passes from leaf to leaf along a walk of the tree, so that a hop's launch and capture share most of their clock path. No chain needs a lockup latch.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 14 16 14 56

   * - level
     - chains
     - clock
     - route
   * - shard
     - 0 to 3
     - ``clk``
     - the shard's flops, balanced over four chains
   * - top
     - 0 to 7
     - ``clk``
     - chain k enters at ``scan_in[k]``, runs through chains 0 to 3 of ``u_shard<k>`` in turn and then through an eighth of the top's core flops, and leaves at ``scan_out[k]``
   * - top
     - 8
     - ``mgmt_clk``
     - the management flops

In shift mode the clock gates are open because their test enable is ``scan_en``, and the resets come from their ports.

Floorplan
---------

Shard
~~~~~

Utilization is the area of the standard cells (taps, tree and repair buffers included, fill and decap excluded) and the macros over the core area, as OpenROAD reports it. The shard was first estimated at 24,000 cells of about 4,200 um2. Synthesis gives 21,536 cells besides the macros. The routed shard of release 1.2 holds 4,452 um2 of cells and taps (run ``shard_route_15``, see `Sizes`_), and with 8,427 um2 of macros 54% needs a core of 23,850 um2. As a strip of about 4.5:1, rounded to the macro columns' grid of 2.16 um and to sites, that is 72.792 um by 328.32 um (23,899 um2), within the outline goal of 24,400 um2. The routed shard of release 1.3 fills 53.9% of it (run ``shard_route_16``). Releases 1.0 to 1.2 used an outline of 73.818 um by 330.48 um.

The long edges face the neighbouring shards. Ways 0 and 1 stand in a column along the west edge, mirrored so that their pins face east, and ways 2 and 3 along the east edge with their pins facing west. Each way's two macros abut, the ``fakeram_256x64`` on the south side of its ``fakeram_256x128``. The columns are flush with the north edge and the side edges and are 252 um tall (two ways of 84 um and 42 um). The coordinates below are from the south-west corner of the core.

.. list-table:: Shard placement
   :header-rows: 1
   :widths: 30 25 20 25

   * - object
     - x (um)
     - y (um)
     - orientation
   * - way 1 (256x64, 256x128)
     - 0 to 16.72
     - 72 to 114, 114 to 198
     - mirrored (MY)
   * - way 0 (256x64, 256x128)
     - 0 to 16.72
     - 198 to 240, 240 to 324
     - mirrored (MY)
   * - way 3 (256x64, 256x128)
     - 55.28 to 72
     - 72 to 114, 114 to 198
     - R0
   * - way 2 (256x64, 256x128)
     - 55.28 to 72
     - 198 to 240, 240 to 324
     - R0
   * - channel
     - 19 to 53
     - 72 to 324
     -
   * - south end
     - 0 to 72
     - 0 to 72
     -

The columns leave 38.56 um between them. A keep-out of 2.28 um along each column's pin edge leaves a channel of 34 um, which holds the index registers, the comparators, the key spine, the write and relocation buses and the tree leaves, so the 768 read bits stay beside their macros. The south end of 72 um holds the port registers, the hash units, the stash, the hit select and the insert engine.

Every pin is on the south edge, on M3 and M5, with ``clk`` at its middle. The shard has 372 input and 221 output pins. Placed 0.144 um apart on each of the two layers, they take about 43 um of the 72 um edge.

Vertical tracks of the shard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buses that run north from the south end are budgeted against the vertical tracks before the power grid is written. The vertical signal layers are M3 (pitch 36 nm) and M5 (pitch 48 nm). The macros block everything up to M4, so only M5 runs over them. M3 in the channel is shared with the local wiring of the cells below it, and is counted at half. The power grid may take at most 20% of the M5 tracks.

.. list-table:: Vertical tracks
   :header-rows: 1
   :widths: 40 20 20 20

   * - resource
     - tracks
     - usable share
     - usable tracks
   * - M3 in the 34 um channel
     - 944
     - 50%
     - 472
   * - M5 in the channel
     - 708
     - 80%
     - 566
   * - M5 over the two macro columns
     - 696
     - 80%
     - 557
   * - total
     -
     -
     - 1,595

.. list-table:: Long vertical wires
   :header-rows: 1
   :widths: 60 20

   * - bus
     - wires
   * - key spine, ``key[151:32]`` of the lookup key, or of the engine's key in a free slot
     - 120
   * - way keys, 4 x ``key[31:0]``
     - 128
   * - write bus (one whole entry)
     - 192
   * - relocation bus (a victim's whole entry to the stash)
     - 192
   * - way results, 4 x (hit, func, vport, perr, valid)
     - 92
   * - lookup indices and engine addresses, 4 x (8 + 8)
     - 64
   * - enables and selects, 4 x 3
     - 12
   * - clock, reset and scan
     - 10
   * - total
     - 810

The buses take 810 of 1,595 usable tracks (51%) just north of the south end, and fewer further north, where the buses of the southern ways have ended. The spine's ``key[31:0]`` stays at the south end, because every way takes those bits from its own wires. A full engine key for each way beside the spine would bring the figure to 1,322 wires (83%), which is why the engine's key shares the spine and only the low 32 bits, in which reload keys differ, are carried for each way.

Top
~~~

The top places the eight shards side by side along the north, at a pitch of 80.784 um, which leaves channels of 7.992 um (at most 10 um are allowed). The row is 638.28 um long. The top's own logic and the rule table fill a strip of 54.81 um along the south: the rule table is 42 um tall, a strip of 46 um left too few M2 and M4 tracks over it, and the die must be at least 383.0 um tall for the top row of bumps to stay on it. With the shard 328.32 um tall, the die is 642.276 um by 383.13 um.

.. list-table:: Top placement
   :header-rows: 1
   :widths: 35 65

   * - object
     - place
   * - ``u_shard<k>``
     - south-west corner at x = 5.5 + 81k um, y = 45 um, unrotated
   * - ``rse_ingress``, ``rse_parser``
     - middle of the strip, above the header pins
   * - ``rse_dispatch`` broadcast register
     - middle of the strip, at the top of it, under the shards' pins
   * - ``rse_maint`` command and response registers
     - middle of the strip, beside the broadcast register
   * - ``rse_rules``, ``rse_outq``
     - beside the parser, above the descriptor pins
   * - ``rse_csr``, ``rse_cdc``
     - west end of the strip, beside the control port

The header pins (1,042 with the tag, valid and ready) span x = 201.2 to 441.0 um of the south edge, about 120 um on either side of the clock pin, on M3 and M5, and the 66 descriptor pins lie beside them to the east. The control port, ``mgmt_clk`` and ``mgmt_rst_n`` are on the west edge. ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` enter at the middle of the south edge, and each chain's ``scan_in`` and ``scan_out`` lie on the south edge under its shard. The key and command broadcast run east and west along the top of the strip, under the shards' pins.

Power grid
----------

Bumps sit on a 50 um checkerboard of alternating VDD and VSS and land on M9. M8 and M9 carry only power.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 14 86

   * - level
     - layers
   * - shard
     - M1 and M2 rails; M5 and M6 straps, the M5 straps reaching the macros' M4 supply pins; M7 straps over the whole height, which are the block's supply pins
   * - top
     - M8 and M9 filled with 2 um straps of each net in turn, M8 landing on the shards' M7 and each bump on the M9 straps of its net under its pad; the strip's own rails and straps as in the shard

A 72 um strip lies under one or two bump columns, so the virus current would crowd under the macros and comparators of a strip that has only one. M8 across the row lets each shard draw from its neighbours' columns as well, and the M7 pins along the full height of the shard spread the current into its grid.

The IR limit is 3% per rail at 1.25 times the power-virus power, which is 18.9 mV of 0.63 V. Static drop scales with current, so the limit at the virus power is 2.4% (15.1 mV). The drops of the two levels add, and the limit is split between them as follows.

.. list-table:: IR drop budget
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - at 1.0 times virus
     - at 1.25 times virus
     - drop at 1.0 times
   * - shard
     - 1.0%
     - 1.25%
     - 6.3 mV
   * - top
     - 1.4%
     - 1.75%
     - 8.8 mV
   * - engine
     - 2.4%
     - 3.0%
     - 15.1 mV

Power is taken at the SS corner. With every macro accessed in every cycle, a shard's SRAMs draw 19.2 mW (4 x 3.0 mW + 4 x 1.8 mW), about 30 mA, and the engine's 65 macros 154.7 mW. The unscaled views would charge 24.2 mW per shard and 197 mW in all. The power virus is its own testbench run (full-rate lookups that all hit, over a table of random entries in all four ways, while every shard reloads a range of its entries), and it prints the measured access rate and read data activity. Every power and IR figure rests on the scaled SRAM views and is an estimate.

Port budgets
------------

Every port of the top that switches is driven by ``BUFx4_ASAP7_75t_L`` and loads 4 fF. The budgets are the external delays, from the clock edge at the port.

.. list-table:: Port budgets of the top
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - mode
     - input delay
     - output delay
   * - ``hdr_*``, ``desc_*``
     - ``func``
     - 400 ps
     - 360 ps
   * - ``csr_*``
     - ``func``
     - 2.2 ns on ``mgmt_clk``
     - 2.2 ns on ``mgmt_clk``
   * - every port
     - ``shift``
     - 2.5 ns
     - 2.5 ns

``hdr_ready`` and ``desc_ready`` take the budget of their direction. Both are registered.

The shard's budgets follow from the top's wiring. Every shard input comes from a register of the top at the middle of the strip (the broadcast register, the command registers of ``rse_maint``), and every shard output goes to a register there (the merge register, the response and status registers). The farthest shard pin, that of ``u_shard0`` or ``u_shard7``, is about 325 um of wire from these registers. On M5, with the layer values of the platform (19.3 ohm and 0.17 fF per um), a buffered wire takes about 55 ps per 100 um, so about 180 ps.

.. list-table:: Shard budget derivation
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - input (top to shard)
     - output (shard to top)
   * - top register clock-to-output
     - 50 ps
     -
   * - 325 um of buffered wire
     - 180 ps
     - 180 ps
   * - OR of eight buses, two levels
     -
     - 45 ps
   * - top register setup
     -
     - 30 ps
   * - skew across the hierarchy
     - 100 ps
     - 100 ps
   * - sum
     - 330 ps
     - 355 ps
   * - shard budget, half the period
     - input delay 444.45 ps
     - output delay 444.45 ps

Both sums stay under half the period, so each side of the boundary gets half of it: the shard's functional constraints apply 444.45 ps of input and output delay to every port, and its sign-off configuration 0.4444 ns. The shard is then left 419 ps (888.9 ps less 444.45 ps and the 25 ps uncertainty) between its pin and its port register, on either side. Its port registers sit in the south end within about 50 um of the pins and need much less. The shard's inputs are driven by ``BUFx4_ASAP7_75t_L`` in both. The loads differ by purpose: the functional constraints, which the layout flow repairs to, load each output with 16 fF, the top's wire to its first buffer as the placed top showed it, so that the shard sizes its drivers for that wire; sign-off loads 4 fF, the first buffer's pin, since the top buffers each shard output within about 10 um of the pin and times the wire itself. In shift mode the shard's scan ports have 2.5 ns like the top's.

The minimum input delay of the lookup and command inputs is 25 ps in both modes, and that of the reset, identity and test inputs zero. Each lookup and command input comes from a register of the top through its buffered wire. On the routed top of ``top_route_30`` their data reached every shard pin at least 44 ps later at FF, and 117 ps later at SS, than the shard's hold checks needed with a minimum input delay of zero (44.3 ps on ``cmd_way``, 50.4 ps on ``lk_key``). The shard takes 25 ps of that, and the top's hold checks, which read the shard's timing views, and flat timing hold the top to the rest. The routed shard went from 1,127 hold cells to 723 (runs record Shard minimum input delay, slew and thresholds).

Timing targets
--------------

.. list-table:: Timing and implementation targets
   :header-rows: 1
   :widths: 40 60

   * - target
     - value
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS, and FF (0.77 V, 0 C)
   * - setup uncertainty
     - 25 ps
   * - hold uncertainty
     - 8 ps
   * - core skew
     - 100 ps across the hierarchy
   * - SLVT cells
     - at most 28% of cells; LVT unrestricted
   * - shard utilization
     - 54%
   * - channels between shards
     - at most 10 um
   * - signal layers
     - shard M1 to M6; top M1 to M7
   * - IR drop
     - 3% per rail at 1.25 times virus power, split as in `Power grid`_

Sizes
-----

.. list-table:: Sizes
   :header-rows: 1
   :widths: 16 14 14 20 20 8 8

   * - level
     - first estimate
     - planned (synthesis)
     - placed, without and with taps
     - routed, without and with taps
     - macros
     - locked cell limit
   * - shard
     - 24,000
     - 21,536
     - 23,946 and 27,151
     - 27,158 and 30,363
     - 8
     - 48,000
   * - top, without the shards
     - 14,000
     - 11,604
     - 20,740 and 23,825
     - 27,051 and 30,136
     - 1
     - 28,000
   * - engine
     - 206,000
     - 183,892
     - 212,308 and 241,033
     - 244,315 and 273,040
     - 65
     -

The first estimate is that of the design description. The planned size is the
synthesized netlist with a 12-entry stash, without its macros, as sign-off's
size check counts it, which neither pads the design nor cuts its function. The placed and routed counts are those of the shard of run
``shard_route_14`` and the top of run ``top_route_18``. Besides the taps, the
routed shard holds 55,336 filler and decap cells and the routed top 112,671.
Placement adds scan flops, port buffers and repair buffers, and the clock
tree, routing repair and hold repair add the rest. At the top, most of the
growth is repair and hold buffers on the buses along the row.

The stash moves the shard's size most. A stash entry is about 175 flops with a 152-bit comparator and its share of the read and allocate logic. ``STASH_DEPTH`` was set at the first synthesis, within the allowed 4 to 12, to come nearest 24,000 cells. The shard came to 19,141 cells with 8 entries and 21,834 with 12, about 670 cells an entry, so every allowed depth stays under 24,000 and 12 comes nearest. ``STASH_DEPTH`` is 12, and the interface's stash size follows it.

Measured figures
----------------

The top's testbench prints ``hdr_per_kcycle`` from the sustained lookup run, counted over a steady window of at least 10,000 cycles that starts after the clear walk, and ``desc_latency_max`` from every run that carries traffic, counted over the descriptors that met ``desc_ready`` high when they first became valid behind an empty queue. The goals are at least 1,000 headers per 1,000 cycles and at most 18 cycles. The shard's unit testbench measures the 9-cycle latency with and without a retry.

The virus run loads the table to 75% of its buckets before it measures, 768 entries a shard whose keys, functions and vports are random, placed as INSERT places them, so that way 0 is full and ways 1 to 3 hold about 90%, 70% and 40%. The entries are written into the memory models rather than inserted through the register port, which would take too long in simulation. In the window every header hits, because a miss leaves the rule table unread in its cycle, and every shard reloads a range of 320 of its keys, spread over all four ways. For every way macro of every shard the run prints its read and write rates, the share of the window's cycles in which its read data changed, and for every way the share of its 192 read data bits that toggle a cycle. It fails when a memory is not accessed in every cycle of the window, when a way takes no write, when a macro's read data changes in fewer than 20% of the cycles, or when a way's read data bits toggle less than 25% of the time. Random entries toggle about half of the bits on a read that returns another entry.

Not-steered drop
----------------

While MISS_ACTION bit 13 (``drop_not_steered``) is set, every header that is not steered gets ``drop`` in its descriptor, and every other field is as for any header that is not steered. The bit is one flop in ``rse_maint`` on ``clk``, written from ``acc_wdata[13]`` by a MISS_ACTION write as ``miss_drop`` is from bit 12, cleared by the core reset and read back at bit 13. The rule stage's drop register is set for a header that was not looked up (``!lookup14``) while the flop is set; misses and parity errors take ``miss_drop`` as before. ID reads revision 2 (0x52534502).
