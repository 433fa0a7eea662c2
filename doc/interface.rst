Rugao-TPG interface
===================

These notes give what is seen at the ports and registers of both levels. Formats,
algorithms and cycle counts are in the specification (*Rugao-TPG specification*); a
rule stated there is not repeated here.

Top level ports (``rugao_tpg``)
-------------------------------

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
     - core clock, 120.24 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hit0_valid`` .. ``hit3_valid``
     - in
     - 1
     - ``clk``
     - hit strobe of partition N
   * - ``hit0_data`` .. ``hit3_data``
     - in
     - 32
     - ``clk``
     - hit word of partition N
   * - ``hit_bc0``
     - in
     - 1
     - ``clk``
     - one-cycle pulse at crossing 0 of the orbit
   * - ``seg_valid``
     - out
     - 1
     - ``clk``
     - ``seg_data`` holds a segment
   * - ``seg_first``
     - out
     - 1
     - ``clk``
     - first slot of a crossing
   * - ``seg_data``
     - out
     - 64
     - ``clk``
     - segment word
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 40.08 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs (``ahb_hresp`` high is ERROR)
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     -
     - scan chains; ``scan_out`` is driven low in the RTL until the chains are stitched

Partition ports (``tpg_partition``)
-----------------------------------

Every port is registered on its side of the boundary. Edges count from the partition's
input register, as in the specification's pipeline table.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; core reset, synchronized inside
   * - ``hit_valid``, ``hit_data``
     - in
     - 1, 32
     - own hit
   * - ``guard_valid``, ``guard_data``
     - in
     - 1, 32
     - seam copy from the neighbour, stored only
   * - ``bx_number``
     - in
     - 12
     - orbit crossing number
   * - ``bx_index``
     - in
     - 8
     - free-running crossing index
   * - ``cfg_enable``
     - in
     - 1
     - accept hits
   * - ``cfg_width_min``, ``cfg_width_max``
     - in
     - 6, 6
     - pulse-width window
   * - ``cfg_ivel``
     - in
     - 6
     - inverse-velocity delay per layer, quarter ticks
   * - ``cfg_spread_max``
     - in
     - 8
     - largest time-zero spread of a quadruplet, quarter ticks
   * - ``cfg_beta_scale``
     - in
     - 8
     - beta scale factor
   * - ``stat_hit_accepted``, ``stat_hit_filtered``, ``stat_guard_accepted``
     - out
     - 1 each
     - one-cycle pulses from the decode stage, at edge 1
   * - ``stat_triplet_overflow``
     - out
     - 1
     - one-cycle pulse at edge 6
   * - ``stat_cand_suppressed``
     - out
     - 1
     - one-cycle pulse at edge 14
   * - ``stat_cand_emitted``
     - out
     - 1
     - one-cycle pulse, one cycle after ``cand_valid``
   * - ``cand_valid``, ``cand_data``
     - out
     - 1, 64
     - candidate word
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4
     - scan chains

The crossing phase (``bx_phase``) stays at the top. The partition has no use for it,
so it is not a port.

Register map
------------

Byte addresses on ``ahb_haddr``; every register is a 32-bit word. Counters are 32 bits,
wrap, and are cleared by reset and by any write to ``COUNTER_CLEAR``. Addresses not
listed read 0 and ignore writes, with an OKAY response. Bits that a register does not
list read 0, ``COUNTER_CLEAR`` reads 0, and writes to read-only registers are ignored,
also with an OKAY response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52544731
     - design identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``enable`` (to ``cfg_enable`` of every partition)
   * - 0x008
     - ``WIDTH``
     - RW
     - 0x3F00
     - bits 5:0 ``width_min``, bits 13:8 ``width_max``
   * - 0x00C
     - ``FIT``
     - RW
     - 0x104000
     - bits 5:0 ``ivel``, bits 15:8 ``spread_max`` (reset 64), bits 23:16 ``beta_scale``
       (reset 16)
   * - 0x010
     - ``STATUS``
     - RO
     -
     - bit 0 ``aligned``, bit 1 ``hit_enable``
   * - 0x014
     - ``COUNTER_CLEAR``
     - WO
     -
     - any write clears every counter
   * - 0x020 + 4N
     - ``HITS_OFFERED[N]``
     - RO
     - 0
     - valid hits seen at port N's pins
   * - 0x030 + 4N
     - ``HITS_ACCEPTED[N]``
     - RO
     - 0
     - own hits accepted by partition N (``stat_hit_accepted``)
   * - 0x040 + 4N
     - ``HITS_FILTERED[N]``
     - RO
     - 0
     - hits of port N dropped for range at the top or filtered in the partition
   * - 0x050 + 4N
     - ``GUARD_ACCEPTED[N]``
     - RO
     - 0
     - guard copies stored by partition N
   * - 0x060 + 4N
     - ``TRIPLET_OVERFLOW[N]``
     - RO
     - 0
     - searches of partition N that left eligible triplets unsolved
   * - 0x070 + 4N
     - ``CAND_SUPPRESSED[N]``
     - RO
     - 0
     - candidates suppressed by partition N's arbiter
   * - 0x080 + 4N
     - ``CAND_EMITTED[N]``
     - RO
     - 0
     - candidates sent by partition N
   * - 0x090
     - ``HITS_BLOCKED``
     - RO
     - 0
     - hits of any port dropped while ``hit_enable`` was low
   * - 0x094
     - ``SEAM_DUPLICATES``
     - RO
     - 0
     - candidates dropped as seam duplicates
   * - 0x098
     - ``PAIRS``
     - RO
     - 0
     - SL1 and SL3 pairs formed
   * - 0x09C
     - ``LATE_OVERFLOW``
     - RO
     - 0
     - candidates released at once because a queue or a late-hold entry was full
   * - 0x0A0
     - ``SORTER_DROPS``
     - RO
     - 0
     - segments dropped by the sorter, after four lost picks or with every entry full
   * - 0x0A4
     - ``SEGMENTS_SENT``
     - RO
     - 0
     - segments sent on ``seg_data``
   * - 0x0A8
     - ``BC0_ERRORS``
     - RO
     - 0
     - ``hit_bc0`` out of step with the counter
   * - 0x0AC
     - ``LATE_REMOVED``
     - RO
     - 0
     - late-hold entries removed by their replacement
   * - 0x0B0
     - ``REPLACE_UNMATCHED``
     - RO
     - 0
     - replacements sent on with replace set, their first candidate not found in the top;
       an SL3 replacement goes on at once as a single

Register changes reach the partitions within four core cycles of the access's
execution in the core. During traffic each stage uses a setting as it stands when a hit
passes it, so a candidate in flight during a change can combine old and new values.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - history store SRAM
     - own hit's write and the search reads
     - never in one layer in one cycle: the own hit's layer is only written, the three
       others only read
   * - guard registers
     - guard copy written in the cycle that an own hit's search reads the same column
     - the search sees the copy
   * - store slot
     - third hit in one tube
     - overwrites the slot named by ``next``, the older of the two
   * - solver lanes
     - more eligible triplets than lanes
     - the first ``SOLVER_LANES`` in the stated order are solved, the rest counted once
       per search
   * - arbiter entry
     - candidate for a group in the cycle that the entry is emitted
     - the candidate sees the entry as sent
   * - arbiter output
     - several entries ready in one cycle
     - the lowest group goes first, the others a cycle later each
   * - seam window
     - candidates of both partitions of a superlayer in one cycle that match
     - the odd partition's is dropped, where the even one is kept
   * - pending queues
     - arrivals of both superlayers in one cycle
     - SL1 first, even partition first, as stated in the specification
   * - pending queue place
     - an arrival at a queue of four entries in a cycle in which an entry leaves
     - an entry paired in flight or removed earlier in the cycle frees its place; a head
       that leaves in the cycle still counts, and the arrival is released as a single
   * - queue head
     - the phase-0 look-up start and the head's leaving in the same cycle
     - the crossing has no look-up
   * - queue head
     - a replacement of the head in its phase-2 cycle
     - the removal acts first: no look-up pair and no write
   * - late-hold SRAM
     - write, look-up, release
     - one each a crossing, in phases 0, 1 and 2
   * - late-hold entry
     - write onto a valid entry
     - the new candidate is released as a single and counted
   * - late-hold entry
     - a look-up that takes the entry and the other superlayer's write test of the same
       address in one phase-2 cycle
     - the write test sees the flags of the start of the cycle: the head is released as a
       single and counted in ``LATE_OVERFLOW``
   * - late-hold entry
     - removal by a replacement in the cycle of a release choice, look-up or write at
       the same address
     - the removal acts first: the visit releases the next due entry, the look-up
       misses, the write is committed
   * - late-hold accesses in flight
     - a ``hit_bc0`` out of step that brings phase 0 early
     - a look-up is dropped and its head looks up again; a release enters the sorter two
       cycles after its choice with its own address
   * - late-hold release
     - replacement of the released candidate after the release choice, before its word
       enters the sorter
     - the word is discarded and counted in ``LATE_REMOVED``
   * - write list
     - a write committed in every crossing
     - eight slots hold eight crossings' writes, so the list never overflows
   * - replacements
     - two or more in one cycle
     - each removes its own first candidate, and every removal counts
   * - sorter pair
     - replacement of a part in a phase-2 cycle
     - the pair sits out that pick and leaves at a later one with the replacement
   * - sorter pair
     - replacements of both parts in one cycle
     - the pair takes both
   * - sorter pair
     - replacement of a part of a pair taken back from the sent list
     - the pair takes the part and keeps replace set
   * - sorter entry
     - a new segment in the cycles after a pair with a triplet part is picked
     - the pair's entry is free from the end of its phase-2 cycle; the pair waits in the
       sent list, which takes no entry
   * - sorter single
     - its replacement in a phase-2 cycle
     - the single sits out that pick and is removed
   * - sent list
     - both picks of a phase-2 cycle are pairs with a triplet part
     - both are kept for taking back, each in its own lane
   * - sent list
     - replacements of parts of two or more sent pairs in one cycle
     - each takes its own pair back on its own port; a replacement of the other part of
       the same pair joins it on the SL1 replacement's port
   * - sorter
     - more than eight segments held
     - the arriving segment is dropped and counted
   * - sorter entries
     - both picks of a phase-2 cycle and the segments entering in the next cycle
     - both picked entries are free from the end of the phase-2 cycle; the second pick
       waits in the output stage
   * - AHB access during core reset
     - any transfer while core-ready reads low
     - ERROR, no request to the core
   * - AHB access during fabric reset
     - ``hresetn`` low in any cycle of a transfer
     - the slave returns to idle; a request that the core has taken completes in the
       core with the held address and data; the next access waits for ``ack`` low
   * - AHB access in the first cycle after ``rst_n`` releases
     - transfer before core-ready has crossed
     - ERROR
   * - AHB access in the first cycle after ``hresetn`` releases
     - transfer at once
     - served normally (OKAY, correct data)
   * - counters
     - an event and a ``COUNTER_CLEAR`` write in one core cycle
     - the clear wins; the event is lost
