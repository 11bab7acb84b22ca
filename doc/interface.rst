Barletta-RSE interface
======================

Barletta-RSE takes one packet header per core clock on a valid/ready link, looks up its destination GID and VXLAN network ID (VNI) in a cuckoo hash table of eight shards, applies the rule of the function that the entry names, and returns one 48-bit steering descriptor per header, in header order. Software configures the engine and maintains its table through a request/acknowledge register port on a management clock. This document gives everything that can be seen at the ports of the top (``rse_top``) and of the hardened shard (``rse_shard``), with the outcome wherever two requests meet on one address or resource.

Bit 0 of every bus is its least significant bit. A cycle is a period of ``clk`` unless the management clock is named.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``mgmt_clk``
     - in
     - 1
     -
     - management clock, 200 MHz, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - management reset, active low
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - a header is offered
   * - ``hdr_ready``
     - out
     - 1
     - ``clk``
     - the engine takes the offered header
   * - ``hdr_data``
     - in
     - 1024
     - ``clk``
     - header window, byte 0 in ``hdr_data[1023:1016]``
   * - ``hdr_tag``
     - in
     - 16
     - ``clk``
     - packet tag, returned with the descriptor
   * - ``desc_valid``
     - out
     - 1
     - ``clk``
     - a descriptor is offered
   * - ``desc_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the offered descriptor
   * - ``desc_data``
     - out
     - 48
     - ``clk``
     - steering descriptor
   * - ``desc_tag``
     - out
     - 16
     - ``clk``
     - tag of the header that the descriptor answers
   * - ``csr_req``
     - in
     - 1
     - ``mgmt_clk``
     - register request
   * - ``csr_write``
     - in
     - 1
     - ``mgmt_clk``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - ``mgmt_clk``
     - byte address, a multiple of 4
   * - ``csr_wdata``
     - in
     - 32
     - ``mgmt_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``mgmt_clk``
     - the request is done
   * - ``csr_err``
     - out
     - 1
     - ``mgmt_clk``
     - the request is refused and had no effect
   * - ``csr_rdata``
     - out
     - 32
     - ``mgmt_clk``
     - read data, valid with ``csr_ack``, otherwise 0
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: the reset synchronizers are bypassed
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``mgmt_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs

Header link
-----------

A header is transferred at the end of every cycle in which ``hdr_valid`` and ``hdr_ready`` are both high. ``hdr_data`` and ``hdr_tag`` are sampled in that cycle only. ``hdr_ready`` does not depend on ``hdr_valid`` in the same cycle. It is high in every cycle but those listed below, so the engine takes one header per cycle for as long as the descriptor side keeps up.

``hdr_ready`` is low in these cases:

- while the core is in reset, from the third rising edge of ``clk`` after ``rst_n`` falls, and after it until every table and the rule table have been cleared, 264 cycles after ``rst_n`` rises (262 with ``test_mode`` high);
- while the descriptor queue could not hold a descriptor for every header already in flight. The credit behind ``hdr_ready`` counts a descriptor's place as free only from the second cycle after its transfer, and counts a header in every cycle in which ``hdr_ready`` is high, taken or not, so ``hdr_ready`` can be low with 18 or 19 of the queue's 20 descriptors outstanding;
- for one cycle, to leave an empty slot for a rule-table access from the register port; an access may instead take an empty slot of a window below, without a cycle of its own;
- for three adjacent cycles, when a shard's maintenance engine has had an access held back for 64 cycles; two such windows start at least 16 cycles apart.

``hdr_ready`` comes from a register and changes only at a rising edge of ``clk``, also when ``rst_n`` falls between edges. An accepted header always gets exactly one descriptor, unless a core reset intervenes.

Descriptor link
---------------

A descriptor is transferred at the end of every cycle in which ``desc_valid`` and ``desc_ready`` are both high. ``desc_valid`` stays high and ``desc_data`` and ``desc_tag`` stay stable until the transfer. ``desc_ready`` may fall in any cycle, for any length of time, and no descriptor is lost. Descriptors leave in the order in which their headers were transferred.

Latency is counted from the cycle in which a header is transferred to the first cycle in which its descriptor is valid. It is exactly 17 cycles for every descriptor whose predecessor has been transferred by the end of the cycle before it becomes valid, and never more than 18 for a descriptor that finds ``desc_ready`` high when it first becomes valid behind an empty queue. Descriptors that wait behind earlier ones in the queue take longer.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - bits
     - field
     - description
   * - 47:46
     - class
     - 0 steered, 1 miss, 2 not steered, 3 parity error
   * - 45
     - drop
     - the packet is to be dropped
   * - 44
     - mirror
     - the packet is also to be copied to ``mirror_vport``
   * - 43:32
     - vport
     - virtual port that receives the packet
   * - 31:24
     - func
     - function of the entry
   * - 23:12
     - mirror_vport
     - virtual port of the mirror copy
   * - 11:9
     - form
     - header form (table below)
   * - 8
     - retried
     - the lookup was retried once
   * - 7:0
     -
     - 0

.. list-table:: Descriptor by class
   :header-rows: 1

   * - class
     - when
     - drop
     - mirror
     - vport
     - func
     - mirror_vport
   * - steered
     - the key is in the table, every bucket read had good parity, and no stash entry of the key failed its parity check
     - rule drop
     - rule mirror
     - entry vport
     - entry func
     - rule mirror_vport
   * - miss
     - the key is not in the table
     - MISS_ACTION drop
     - 0
     - MISS_ACTION vport
     - 0
     - 0
   * - not steered
     - the header has no supported form
     - MISS_ACTION drop_not_steered (revision 2); 0 (revision 1)
     - 0
     - MISS_ACTION vport
     - 0
     - 0
   * - parity error
     - a bucket that the lookup read, or a stash entry with the lookup's key, failed its parity check
     - MISS_ACTION drop
     - 0
     - MISS_ACTION vport
     - 0
     - 0

``form`` is 0 for a header that is not steered, and ``retried`` is 1 only for a lookup that overlapped a relocation of one of its buckets, missed on its first attempt and took the result of its retry. Each field is taken from the configuration and rule table in force when the header reaches the rule stage (see `Ordering`_).

Header forms
------------

The parser accepts one 802.1Q tag (TPID 0x8100) after each Ethernet header's source address. An IPv4 header must have version 4 and IHL 5 (no options), and IPv6 headers must have no extension header, so IPv4 protocol and IPv6 next header must both be 17 (UDP) wherever a UDP header follows. A VXLAN header must have its I flag (0x08 in its first byte) set. The GID is 16 bytes, its first byte on the wire in ``GID[127:120]``. An IPv4 destination a.b.c.d gives the GID ``::ffff:a.b.c.d``. The VNI is the three VXLAN VNI bytes, first byte in ``VNI[23:16]``, and is 0 for a header without VXLAN. The key is ``{VNI, GID}``, 152 bits.

.. list-table:: Forms
   :header-rows: 1

   * - form
     - code
     - recognised by
     - GID
   * - RoCEv2 over VXLAN, inner IPv4
     - 1
     - outer UDP destination port 4789, inner IPv4, inner UDP destination port 4791
     - inner IPv4 destination, mapped
   * - RoCEv2 over VXLAN, inner IPv6
     - 2
     - outer UDP destination port 4789, inner IPv6, inner UDP destination port 4791
     - inner IPv6 destination
   * - RoCEv2 over IPv4
     - 3
     - EtherType 0x0800, UDP destination port 4791
     - IPv4 destination, mapped
   * - RoCEv2 over IPv6
     - 4
     - EtherType 0x86DD, UDP destination port 4791
     - IPv6 destination
   * - RoCE v1
     - 5
     - EtherType 0x8915
     - GRH destination GID, bytes 24 to 39 of the GRH

Every other header is not steered. So is a header in which any field that its form needs lies at byte 128 or beyond. The byte offsets of each combination follow, with E the offset of the outer EtherType, I the start of the outer IP header, U the outer UDP header, J the start of the inner IP header, and the inner UDP destination port at P.

.. list-table:: Byte offsets
   :header-rows: 1

   * - outer tag
     - outer IP
     - inner tag
     - inner IP
     - E
     - I
     - U
     - VNI
     - J
     - GID
     - P
     - steered
   * - no
     - IPv4
     - no
     - IPv4
     - 12
     - 14
     - 34
     - 46-48
     - 64
     - 80-83
     - 86-87
     - yes
   * - no
     - IPv4
     - yes
     - IPv4
     - 12
     - 14
     - 34
     - 46-48
     - 68
     - 84-87
     - 90-91
     - yes
   * - yes
     - IPv4
     - no
     - IPv4
     - 16
     - 18
     - 38
     - 50-52
     - 68
     - 84-87
     - 90-91
     - yes
   * - yes
     - IPv4
     - yes
     - IPv4
     - 16
     - 18
     - 38
     - 50-52
     - 72
     - 88-91
     - 94-95
     - yes
   * - no
     - IPv6
     - no
     - IPv4
     - 12
     - 14
     - 54
     - 66-68
     - 84
     - 100-103
     - 106-107
     - yes
   * - no
     - IPv6
     - yes
     - IPv4
     - 12
     - 14
     - 54
     - 66-68
     - 88
     - 104-107
     - 110-111
     - yes
   * - yes
     - IPv6
     - no
     - IPv4
     - 16
     - 18
     - 58
     - 70-72
     - 88
     - 104-107
     - 110-111
     - yes
   * - yes
     - IPv6
     - yes
     - IPv4
     - 16
     - 18
     - 58
     - 70-72
     - 92
     - 108-111
     - 114-115
     - yes
   * - no
     - IPv4
     - no
     - IPv6
     - 12
     - 14
     - 34
     - 46-48
     - 64
     - 88-103
     - 106-107
     - yes
   * - no
     - IPv4
     - yes
     - IPv6
     - 12
     - 14
     - 34
     - 46-48
     - 68
     - 92-107
     - 110-111
     - yes
   * - yes
     - IPv4
     - no
     - IPv6
     - 16
     - 18
     - 38
     - 50-52
     - 68
     - 92-107
     - 110-111
     - yes
   * - yes
     - IPv4
     - yes
     - IPv6
     - 16
     - 18
     - 38
     - 50-52
     - 72
     - 96-111
     - 114-115
     - yes
   * - no
     - IPv6
     - no
     - IPv6
     - 12
     - 14
     - 54
     - 66-68
     - 84
     - 108-123
     - 126-127
     - yes
   * - no
     - IPv6
     - yes
     - IPv6
     - 12
     - 14
     - 54
     - 66-68
     - 88
     - 112-127
     - 130-131
     - no
   * - yes
     - IPv6
     - no
     - IPv6
     - 16
     - 18
     - 58
     - 70-72
     - 88
     - 112-127
     - 130-131
     - no
   * - yes
     - IPv6
     - yes
     - IPv6
     - 16
     - 18
     - 58
     - 70-72
     - 92
     - 116-131
     - 134-135
     - no
   * - no
     - IPv4
     -
     -
     - 12
     - 14
     - 34
     -
     -
     - 30-33
     -
     - yes (form 3)
   * - yes
     - IPv4
     -
     -
     - 16
     - 18
     - 38
     -
     -
     - 34-37
     -
     - yes (form 3)
   * - no
     - IPv6
     -
     -
     - 12
     - 14
     - 54
     -
     -
     - 38-53
     -
     - yes (form 4)
   * - yes
     - IPv6
     -
     -
     - 16
     - 18
     - 58
     -
     -
     - 42-57
     -
     - yes (form 4)
   * - no
     - GRH
     -
     -
     - 12
     - 14
     -
     -
     -
     - 38-53
     -
     - yes (form 5)
   * - yes
     - GRH
     -
     -
     - 16
     - 18
     -
     -
     -
     - 42-57
     -
     - yes (form 5)

Within a form the other fields are not checked: a header with a checksum, length or TTL that is wrong is steered as any other. Untunnelled RoCEv2 traffic and VXLAN traffic with VNI 0 to the same GID share a key, and so reach the same entry.

Hashes
------

Each of the select hash (3 bits) and the bucket hashes H0 to H3 (8 bits each) is linear over GF(2): each output bit is the XOR of the key bits that its row selects. The rows are listed in the Hash matrices document. The select hash is the identity on ``key[2:0]``, so eight consecutive keys that start at a multiple of eight go to eight different shards. All 35 rows are independent, also on the 35 lowest key bits alone, and every key bit appears in the select hash and in each bucket hash. A key belongs to shard ``select_hash(key)`` and can be stored in bucket ``Ht(key)`` of way t of that shard, or in that shard's stash.

Register port
-------------

A request starts in a cycle of ``mgmt_clk`` in which ``csr_req`` is high and no earlier request is open. It stays open until the cycle in which ``csr_ack`` or ``csr_err`` is high. These two are one-cycle pulses and never high together. The requester holds ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable and ``csr_req`` high while the request is open. It may keep ``csr_req`` high in the cycle after the answer to start the next request. ``csr_rdata`` carries read data in the cycle of a read's ``csr_ack`` and is 0 in every other cycle, the acknowledge of a write included.

``csr_err`` means that the request had no effect. It is given for an address that is not in the map, for a request to a core register while the core is in reset or has not yet re-armed its side of the crossing after a reset, and for a write of CMD that the engine cannot take (a command is running, or a shard is not ready). Writes to read-only registers are acknowledged and ignored.

The management side answers ID and PORT_STATUS itself within four ``mgmt_clk`` cycles. Every other register is in the core and is reached through the clock-domain crossing. Such an access takes about ten ``mgmt_clk`` cycles, and a rule-table access longer, since it waits for an empty slot in the header pipeline and for the rule stage to reach it (about 30 core cycles more). A rule-table access made after a core reset, once the core has re-armed but while the rule table's clear walk runs, waits until the walk has ended, 264 cycles after ``rst_n`` rises. No access waits for a command to finish. After a management reset these times count from the sixth ``mgmt_clk`` edge after ``mgmt_rst_n`` rises, the first at which the management logic is out of reset (its synchronizer and three reset flops).

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x5253450n
     - engine identity: [31:8] 0x525345; [7:0] revision, 1 for release 1.3's top, 2 for the top with the not-steered drop (release 1.4)
   * - 0x0004
     - PORT_STATUS
     - RO
     - 1
     - [0] core down: the core is in reset or its side of the crossing is not re-armed, so core registers answer ``csr_err``
   * - 0x0100
     - CORE_STATUS
     - RO
     - 0
     - [0] ready: every shard and the rule table are cleared and ready; [1] a command is running; [15:8] ready of shard 7 to 0
   * - 0x0104
     - MISS_ACTION
     - RW
     - 0
     - [11:0] vport for headers that miss or are not steered; [12] drop on a miss or parity error; [13] drop_not_steered: drop every header that is not steered (revision 2; in revision 1 the bit is ignored and reads 0)
   * - 0x0110 to 0x0120
     - KEY0 to KEY4
     - RW
     - 0
     - command key: KEY0 is ``key[31:0]`` up to KEY3 ``key[127:96]``; KEY4 [23:0] is ``key[151:128]``, the VNI
   * - 0x0124
     - ENTRY
     - RW
     - 0
     - [7:0] func; [19:8] vport; [20] valid, for WRITE_LOC
   * - 0x0128
     - LOC
     - RW
     - 0
     - [7:0] bucket index, or stash slot when way is 4; [10:8] way; [14:12] shard
   * - 0x012C
     - COUNT
     - RW
     - 0
     - [15:0] number of keys for RELOAD
   * - 0x0130
     - CMD
     - WO
     -
     - [3:0] opcode; [8] write the GID parity bit inverted and [9] the meta parity bit inverted, for WRITE_LOC; the other bits are ignored. Reads as 0
   * - 0x0134
     - CMD_STATUS
     - RO
     - 0
     - [0] busy; [3:1] outcome of the last command; while one runs it reads 0, or FULL once a shard has ended a RELOAD with FULL; [4] parity error in the word that READ_LOC read; [7:5] shard of the last single command, shown from the command's start. READ_LOC and WRITE_LOC set [7:5] to LOC's shard, also when they end with BAD, and an opcode that ends at once with BAD leaves it as it was. Read [3:1] and [7:5] only when [0] is 0
   * - 0x0138
     - RESULT_ENTRY
     - RO
     - 0
     - [7:0] func; [19:8] vport; [20] valid, from SEARCH or READ_LOC
   * - 0x013C
     - RESULT_LOC
     - RO
     - 0
     - location found by SEARCH, in LOC's layout
   * - 0x0140 to 0x0150
     - RESULT_KEY0 to RESULT_KEY4
     - RO
     - 0
     - key read by READ_LOC, in KEY's layout
   * - 0x0200 to 0x021C
     - counters
     - RO
     - 0
     - LOOKUPS, HITS, MISSES, NOT_STEERED, DROPS, MIRRORS, PARITY_ERRORS, RETRIES
   * - 0x0220
     - CYCLES
     - RO
     - 0
     - core cycles since the core reset; a read of CYCLES also copies the running count of all-access cycles into ALL_ACCESS
   * - 0x0224
     - ALL_ACCESS
     - RO
     - 0
     - the count, at the last read of CYCLES, of cycles in which all 65 memories were accessed
   * - 0x0400 to 0x07FC
     - RULE0 to RULE255
     - RW
     - 0
     - rule of function n at 0x0400 + 4n: [31] drop; [30] mirror; [11:0] mirror_vport; other bits read as written

Bits outside the listed fields (MISS_ACTION above bit 13, KEY4 above bit 23, ENTRY above bit 20, LOC bits 11 and 15 to 31, COUNT above bit 15) read as 0 and are not stored; RULE keeps its other bits as written. The counters are 32 bits and wrap. A descriptor is counted when it is formed: LOOKUPS counts headers that were looked up, HITS, MISSES, NOT_STEERED and PARITY_ERRORS count descriptors by class, DROPS and MIRRORS count descriptors with those bits set, and RETRIES counts descriptors with ``retried`` set.

Commands
--------

Software writes the operands into KEY, ENTRY, LOC and COUNT, then the opcode into CMD. A CMD write is acknowledged when every shard that the command addresses has taken it, all eight for CLEAR and RELOAD. CMD_STATUS shows busy until the command has finished, and then its outcome. Operand registers may be rewritten while a command runs, since a command copies them when it starts.

Every command clears the parity flag (CMD_STATUS[4]) when it starts, also one with an opcode that ends at once with BAD. A refused CMD write starts no command and leaves the flag as it is. Only two commands write results, and they do so when they finish. SEARCH writes RESULT_ENTRY and RESULT_LOC, and READ_LOC writes RESULT_KEY, RESULT_ENTRY and the parity flag. A SEARCH that does not find its key writes 0 into RESULT_ENTRY and the key's shard with way and index 0 into RESULT_LOC. A READ_LOC that ends with BAD writes 0 into all three. Every other command leaves the result registers as they are.

.. list-table:: Commands
   :header-rows: 1

   * - opcode
     - name
     - shards
     - effect
     - outcomes
   * - 1
     - INSERT
     - the key's
     - stores the key with ENTRY's func and vport, or updates them where the key is present
     - DONE (inserted), UPDATED, FULL (nothing changed)
   * - 2
     - DELETE
     - the key's
     - removes the key, then tries to place each key left in the stash
     - DONE, NOT_FOUND
   * - 3
     - SEARCH
     - the key's
     - finds the key; RESULT_ENTRY and RESULT_LOC
     - DONE, NOT_FOUND
   * - 4
     - READ_LOC
     - LOC's
     - reads the bucket or stash slot at LOC; RESULT_KEY, RESULT_ENTRY and the parity flag; a free stash slot reads 0 into RESULT_KEY and RESULT_ENTRY
     - DONE, BAD (no such location)
   * - 5
     - WRITE_LOC
     - LOC's
     - writes KEY and ENTRY into the bucket at LOC, with the parity bits that CMD asks for; ways 0 to 3 only
     - DONE, BAD
   * - 6
     - CLEAR
     - all
     - empties every bucket and the stash
     - DONE
   * - 7
     - RELOAD
     - all
     - inserts COUNT keys from KEY upwards, with ENTRY's func and vports from ENTRY's vport upwards
     - DONE, FULL (at least one key was left out)

Any other opcode ends at once with BAD. The outcome codes in CMD_STATUS[3:1] are 0 DONE, 1 UPDATED, 2 NOT_FOUND, 3 FULL and 4 BAD.

RELOAD inserts the keys ``k(i)`` for i from 0 to COUNT-1, where ``k(i)`` is KEY with ``i`` added to ``key[31:0]`` modulo 2\ :sup:`32` and the other bits unchanged, with vport ``ENTRY.vport + i`` modulo 4096. Each shard inserts, in ascending i, the keys that belong to it. A key that does not fit is left out, the other keys are inserted, and the outcome is FULL.

Table behaviour
---------------

A shard holds 1,024 buckets (four ways of 256) and a stash of ``STASH_DEPTH`` entries (12 in this design). The outcome of every command is fixed by the following rules, so that a model can predict the contents of every bucket and stash slot.

- INSERT of a key that is present (in a way or in the stash) rewrites its func and vport where it is.
- INSERT of a key that is absent writes it into the lowest-numbered way whose bucket is empty.
- If all four buckets are full and fewer than two stash slots are free, the insert fails with FULL and changes nothing. Two stash slots are kept for entries in motion, and the entry that a walk leaves behind stays in the slot of its last victim, so up to 11 keys can be left in the stash.
- Otherwise the key enters the lowest free stash slot and a walk starts. At each step the entry in motion is placed into the lowest-numbered way whose bucket is empty, which ends the walk. If there is none, the victim is the entry in the bucket of way v, with v = 0 at the first step and one more (modulo 4) at each later step. The victim is copied into the lowest free stash slot, the entry in motion is written into the victim's bucket, its stash slot is freed, and the victim becomes the entry in motion. After 16 moves the walk stops and the entry in motion stays in the stash. The insert succeeds with DONE in every case.
- DELETE of a key in a way writes the bucket to zero, and of a key in the stash frees its slot. Then, unless the key was not found, each key left in the stash by a walk, in ascending slot order, is written into the lowest-numbered way whose bucket is empty, if there is one, and its slot is freed.
- After a reset and on CLEAR, all 256 indices of every way are written to zero and the stash is emptied. A shard is not ready while it does this.

An empty bucket is all zeros. A stored entry has its valid bit set and both parity bits even: the GID parity bit makes the 128-bit GID word and that bit even, and the meta parity bit makes the whole 64-bit word even. A lookup or command reads a bucket as holding a key only if its valid bit is set, its parity is good, and key and VNI are equal. A bucket is empty when its valid bit is clear, whatever its parity, and a bucket whose valid bit is set is never empty. A walk that takes such a bucket's entry as its victim keeps it detectably bad. In the stash the entry never hits, a lookup whose key matches it gets class 3, and READ_LOC of its slot sets the parity flag. Written into a bucket, by the walk or as a leftover after a DELETE, it keeps its parity bits as they were read, so that the bucket fails the same check. The entry stays until WRITE_LOC rewrites its bucket or CLEAR empties the table. Where WRITE_LOC has placed one key twice, a lookup takes the lowest way, then the lowest stash slot, and INSERT and DELETE act on that same first place.

Ordering
--------

.. list-table:: Requests that meet
   :header-rows: 1

   * - requests
     - outcome
   * - a lookup and a relocation of one of its buckets
     - the lookup finds every entry that was present throughout, if necessary by one retry; its latency does not change. A key that was not present throughout (one stored by WRITE_LOC outside its own buckets, or behind a bucket with a parity error) may be found or missed at any point of the walk, and while a walk moves one copy of a key that WRITE_LOC placed twice, a lookup of that key may return either copy. While a walk moves an entry that failed its parity check, a lookup that reads a bucket holding it, or whose key it holds in the stash, gets class 3, and a lookup of the command's own key may see the table as at any step of the walk
   * - a lookup and an INSERT, DELETE or update of its own key
     - the lookup sees the table either before or after the command's single change, unless its walk moves an entry that failed its parity check (see the row of a relocation); a header transferred after the command has finished sees the new state, and one transferred before CMD was written sees the old
   * - a lookup and CLEAR
     - during the clear a lookup of a present key may hit or miss; after it every lookup misses
   * - two commands
     - commands run one at a time: a CMD write while a command runs is refused with ``csr_err``, so commands take effect in the order in which their CMD writes were acknowledged
   * - a command and a clear walk after reset
     - a CMD write before every shard is ready is refused with ``csr_err``
   * - a rule-table access and the clear walk after a core reset
     - an access made after the core has re-armed but while the rule table's walk runs waits until the walk has ended, 264 cycles after ``rst_n`` rises, and is then carried out as usual (a read gives the reset value 0); other registers answer as usual
   * - RELOAD and single commands
     - as two commands: the single command is refused while the reload runs
   * - a rule write and lookups
     - the write takes an empty slot of the header pipeline: headers transferred before that slot use the old rule and headers after it the new one; every header transferred after the write's ``csr_ack`` uses the new rule
   * - a MISS_ACTION write and lookups
     - the new value of every field, drop_not_steered included, applies from a header near the write; every header transferred after the write's ``csr_ack`` uses it
   * - a register access and a core reset
     - refused with ``csr_err`` while the core is in reset, and until the core's side of the crossing is re-armed after it; a request that the core answered before its reset took hold is acknowledged, also when the answer reaches the port after ``rst_n`` has risen again, and the reset wipes its effect
   * - a register access and a management reset
     - an open request is abandoned with no answer; if the core had already taken it, it completes there and its answer is dropped
   * - a header and a core reset
     - no header is taken in a cycle in which the core is in reset; a header taken after ``rst_n`` falls, before ``hdr_ready`` has fallen, gets no descriptor; descriptors that have not been transferred when ``rst_n`` falls may be delivered, in order and correct, or lost

Resets
------

Both resets are asserted asynchronously into a synchronizer, whose two flops have an asynchronous reset, and released through it. Every other flop is reset synchronously: the top's flops and the shards' within four cycles of their clock after the reset input falls; each shard registers the reset again at its port from one stage earlier in the top's reset pipeline, so both enter and leave reset on the same edge.

A core reset alone (``rst_n``) returns every core register to its reset value: tables, stashes and the rule table are cleared by their walks, MISS_ACTION, the operand, result and status registers and the counters return to 0, and descriptors in flight and in the queue are dropped (``desc_valid`` is low from the cycle after the reset takes hold). ``hdr_ready`` is low while the core is in reset and until every walk has finished. The management side stays up: ID and PORT_STATUS answer as usual, and requests to core registers get ``csr_err`` until the core has re-armed its side of the crossing, which it does once it has seen ``csr_req``'s copy low after the reset. Configuration that software wrote into the core (MISS_ACTION, the rule table, the table entries) must be written again after a core reset.

A management reset alone (``mgmt_rst_n``) returns the management side to its reset state. Lookups go on unchanged, and the core's configuration, tables and counters keep their values. The first request after the reset is answered as usual.

In test mode (``test_mode`` high) both reset synchronizers are bypassed, so the resets are controlled from their ports, and the clock gates are open while ``scan_en`` is high.

Shard ports
-----------

The shard is a hardened block, placed eight times. All ports are on ``clk``, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronized core reset, registered at the port
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains
   * - ``shard_id``
     - in
     - 3
     - the shard's number, tied off at the top
   * - ``lk_valid``
     - in
     - 1
     - a lookup of ``lk_key`` for this shard in this cycle
   * - ``lk_key``
     - in
     - 152
     - lookup key, shared by all shards
   * - ``lk_next``
     - in
     - 1
     - ``lk_valid`` will be high in the next cycle
   * - ``lk_hold``
     - out
     - 1
     - the engine has had an access held back for 64 cycles: high from the cycle after the 64th consecutive held cycle until the cycle after the access is made
   * - ``res_valid``
     - out
     - 1
     - result of the lookup that was on ``lk_valid`` 9 cycles before
   * - ``res_hit``, ``res_func``, ``res_vport``, ``res_perr``, ``res_retried``
     - out
     - 1, 8, 12, 1, 1
     - result fields, all zero while ``res_valid`` is low
   * - ``shard_ready``
     - out
     - 1
     - low during reset and while a clear walk runs, after reset or for CLEAR
   * - ``all_access``
     - out
     - 1
     - all eight memories of the shard were accessed two cycles before
   * - ``cmd_valid``
     - in
     - 1
     - a command is offered to this shard
   * - ``cmd_ready``
     - out
     - 1
     - the engine takes the command: it is idle and not clearing
   * - ``cmd_op``, ``cmd_key``, ``cmd_func``, ``cmd_vport``, ``cmd_entry_valid``, ``cmd_way``, ``cmd_index``, ``cmd_flip``, ``cmd_count``
     - in
     - 4, 152, 8, 12, 1, 3, 8, 2, 16
     - command and its operands, stable while ``cmd_valid`` is high
   * - ``rsp_valid``
     - out
     - 1
     - one-cycle pulse: the command is done
   * - ``rsp_status``, ``rsp_func``, ``rsp_vport``, ``rsp_entry_valid``, ``rsp_way``, ``rsp_index``, ``rsp_key``, ``rsp_perr``
     - out
     - 3, 8, 12, 1, 3, 8, 152, 1
     - outcome and result fields, all zero while ``rsp_valid`` is low; ``rsp_key`` is zero except after READ_LOC

A command is transferred at the end of a cycle in which ``cmd_valid`` and ``cmd_ready`` are both high. The top sends CLEAR and RELOAD to every shard and each other command to one, and since results and responses are zero while not valid, it merges them with an OR.

A lookup's result comes exactly 9 cycles after its ``lk_valid``, with or without a retry. ``lk_next`` must be high exactly one cycle before each ``lk_valid``: the engine plans a relocation write from it, and a wrong ``lk_next`` can lose an entry in motion from a lookup. While ``lk_hold`` is high the top leaves three adjacent cycles with ``lk_valid`` low in every shard, and starts no other such window within 16 cycles.
