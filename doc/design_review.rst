Rugao-TPG design review
=======================

The plan was reviewed before design work by reading the requirements and the plan and
working concrete cases through it. A second round of cases came later, also from
reading alone, and the first pass of both levels through layout added three (L1 to L3).
The plan for release 1.1 (a drawn top clock tree and spare cells) was reviewed the same
way before its work began, which added M1 to M7. The sorter's sent list and the shared
entry inputs of release 1.3 were reviewed the same way, which added N1 to N3.
The table keeps each failing case, its severity, what the design does
about it and the test or run that covers it. Runs are named by their testbench case
(*Top-level testbench*) or by their flow record under runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Guard copies merged into the one-hit-a-cycle input overload it: with two seam
       columns at full rate a 16-deep merge queue overflows after about 400 cycles and
       loses 4% of the hits, while a count at the partition input still reads 1.0.
     - serious
     - Guard copies have their own input and are stored only. They live in guard
       registers, so they never queue. ``hits_per_cycle`` counts own hits accepted
       against hits offered at the top's pins.
     - workload (``FIGURE hits_per_cycle``, ``HITS_ACCEPTED`` and ``GUARD_ACCEPTED``)
   * - R2
     - A seam track is found in both partitions, so one muon gives two segments.
     - serious
     - Guard copies start no search. The correlator drops seam duplicates of the other
       partition of the same superlayer.
     - seam
   * - R3
     - An SL1 candidate late in crossing k and its SL3 partner early in k+1 both look
       up the late hold before either is written, so neither pairs; with the write
       first, the pair is found twice.
     - serious
     - Every arrival is compared with the other superlayer's pending queue in a fixed
       order before look-up and write.
     - pairs (offsets 0 to 6 cycles, both orders)
   * - R4
     - Four captured words cannot hold one hit's neighbour cells, so inclined tracks
       lose triplets.
     - serious
     - Each word holds an aligned pair of columns; two words per layer on the two
       ports cover the columns ``c - 1`` to ``c + 2``. The stored time resolution is one
       tick (3.125 ns).
     - acceptance
   * - R5
     - The crossing number wraps at 3,564, so ageing by the raw number fails at the
       orbit wrap, and late-hold rows modulo 16 are reused after 12 crossings.
     - serious
     - Hit ages are taken modulo 3,564; storage, epochs and late-hold rows use the
       free-running crossing index.
     - orbit
   * - R6
     - The first AHB access after ``hresetn`` is lost while a reset synchronizer still
       holds the slave.
     - serious
     - ``hresetn`` is used directly, with recovery and removal timed. The ``ack`` and
       core-ready synchronizers take no reset, so the first access is served.
     - fabric_reset, both_resets
   * - R7
     - A fabric reset in mid-access clears the held address and data while the core
       already executes the request, so the core writes 0 to register 0.
     - serious
     - Held address, data and direction take no reset.
     - fabric_reset (``hresetn`` in each cycle of a write and of a read)
   * - R8
     - The logic column is far denser than the SRAM bands; 52% holds only on average.
     - serious
     - The outline is sized so that the column and each band sit near 52% on their
       own.
     - the floorplan check's column and band utilization, placed trial record
   * - R9
     - The locked planned size lets synthesis reach three times the estimate.
     - serious
     - None. The planned size is twice the estimate on purpose, since the estimate was
       unmeasured; the outline fixed at RTL freeze and the utilization check bound the
       real size.
     - first synthesis record (cell count per unit and level)
   * - R10
     - SRAM input hold binds at the slow corner (about 1.0 ns against 0.37 ns fast).
     - minor
     - Hold is repaired at both corners.
     - hold at both corners in every placed and routed record
   * - R11
     - The SRAM read path has about 0.75 ns of margin, which the global skew allowance
       could take.
     - minor
     - Read data go straight into capture registers at the pins; each SRAM clock pin
       stays within 0.3 ns of its capture registers.
     - read-path slack in the placed records; the clock script from the first routed
       run
   * - R12
     - The latency table missed the top's hit path and counted slot alignment twice.
     - minor
     - The specification's latency table counts every edge from the pins.
     - workload (``FIGURE latency_cycles``)
   * - R13
     - A late-hold entry is narrower than a candidate, and a reused row pairs with the
       wrong crossing.
     - minor
     - A 48-bit held word with the full time zero, its low crossing bits and high
       position bits given by the entry's address; the crossing index is checked on
       look-up; late release and overflow are counted.
     - late
   * - R14
     - The segment port carried no crossing phase.
     - minor
     - ``seg_first`` is registered with ``seg_data`` at a fixed offset from
       ``hit_bc0``.
     - every run checks ``seg_first`` against ``hit_bc0``
   * - R15
     - The clock split gave the top's own sinks 2.6 ns and the partitions' flops
       4.8 ns, a skew of 2.2 ns.
     - minor
     - The top's sinks are balanced to the partitions' flop latency.
     - flat insertion and skew script, from the first routed run
   * - S1
     - Two cells per layer cannot cover the layer two away: a track near a cell edge
       crosses ``c - 1`` or ``c + 1`` there, so a track with hits only in layers 0, 1
       and 2 is lost.
     - serious
     - As R4: two pair words per layer cover ``c - 1`` to ``c + 1``.
     - acceptance (inclined three-layer tracks)
   * - S2
     - A seam track is lost when its last two hits arrive close together on opposite
       sides: each partition's search misses the other's copy, still queued.
     - serious
     - Guard copies reach the partition in the same cycle as own hits and are stored
       in registers; a search sees a copy that arrives in the same cycle.
     - seam (last two hits 0 to 4 cycles apart)
   * - S3
     - A better candidate that replaces one already sent also becomes a segment, so
       one muon gives two.
     - serious
     - The replacement carries a replace flag and the first one's identifier. The top
       removes the first one from its queues, the sorter or the late hold, where a write
       list of the last eight writes of each superlayer finds it by identifier. Only a
       first candidate that has already left the top is left to the link, through the
       flag.
     - replace
   * - S4
     - After a core reset in mid-orbit, hits are processed before the crossing counter
       is aligned, so every time comparison is off.
     - serious
     - Hits are blocked and ``seg_valid`` and ``seg_first`` held low until the first
       ``hit_bc0`` has aligned the counter and reached the partitions, and for at least
       8 cycles.
     - core_reset
   * - S5
     - An access ended with ERROR near the core reset's release can still run in the
       core and be acknowledged late, so the next access takes the old acknowledge.
     - serious
     - No request is raised while the synchronized core-ready status is low, and the
       minimum ``rst_n`` length covers detection, withdrawal and both synchronizers.
     - both_resets
   * - L1
     - With the late-hold SRAMs at the two ends of a 6.2 mm die, the look-up result
       crosses 3 mm to the sorter and misses the cycle by 1.2 ns at placement.
     - serious
     - The SRAMs stand 450 um either side of the centre, with the sorter and the
       segment pins between them.
     - runs r07a, r07e
   * - L2
     - The tree builder, left to itself, puts the partitions' clock pins 0.35 ns apart
       and the late-hold SRAMs on the partitions' macro tree, 1.5 ns ahead of their
       capture registers; given only the top's nets, it leaves clock-gated branches
       1.2 ns behind the rest.
     - serious
     - A hand-built trunk to each partition's pin, the builder's tree for the top's own
       registers, both padded at their root to one mean latency, and each SRAM fed from
       its capture registers' branch.
     - flat clock insertion check, run r07e
   * - L3
     - In mission mode the chain from the west-edge ``scan_in`` pins to the farthest
       partition misses the core period by 0.47 ns, although no register depends on it
       while ``scan_en`` is low.
     - minor
     - A false path to the partitions' ``scan_in`` pins in mission mode, proved by the
       partition's equivalence with ``scan_en`` held at 0; shift mode times the chains.
     - partition equivalence proof, scan shift check
   * - M1
     - A new structure of the top's tree drops a gated branch or the fabric clock: with
       the gated nets listed to the builder apart (run r07) their registers came out
       1.2 ns behind the rest, 3.37 to 5.65 ns.
     - serious
     - The clock gates stay sinks of their tap, so the builder levels each gated branch
       with the rest of that tap's tree; ``hclk`` keeps its own tree from the same
       build. Every stage's report gives each tap's and partition's mean against the
       latest and the spread of the gated branches against their tap.
     - branch lines of the cts, global route and final reports, flat clock insertion
       check (runs r20, r21)
   * - M2
     - A spare flop off the chains, or on the wrong clock, fails the floorplan check and
       the scan shift, and spares added to one chain only break the equal lengths.
     - serious
     - Spare flops are scan flops created between global placement and stitching, so
       the stitching cuts them into the chains with the rest; the partition's chains
       stay within one flop and the top's within 10%.
     - floorplan check, scan shift at both levels, scan chain tables
   * - M3
     - A ``dont_touch`` on a spare flop stops the tree builder at it, which leaves the
       flop without a clock.
     - serious
     - Only spare gates and their tie cells are kept by ``dont_touch``; spare flops
       are free and get leaves like every other flop.
     - flat clock insertion check (every flop has an arrival), scan shift
   * - M4
     - With the partition's latency still at run r14's 1.60 ns and pads of one buffer
       (0.12 ns), the partitions' pins and the top's registers stay up to a pad apart,
       against an aim of 3.7 ns insertion and 0.47 ns skew.
     - serious
     - The top reads the partition's mean latency from its final report, on the
       extraction that sign-off uses, and the last two pads of each branch are sized
       to bring it nearest the target.
     - flat clock insertion check, branch lines of the reports (runs r20, r21)
   * - M5
     - It is not said which checks see the spares, so a check that runs on the
       synthesized netlist could be taken to cover them.
     - minor
     - The specification's section *Spare cells* names the checks that see the spares
       and those that run before they exist.
     - specification, section *Spare cells*
   * - M6
     - Spare flops on the core clock beside the AHB slave cannot take a change to the
       slave's own registers, which run on ``hclk``.
     - minor
     - The AHB slave's island has ``hclk`` flops, which the stitching appends to
       chain 0 behind its lockup latch.
     - scan chain table of the top (``hclk`` flops on chain 0)
   * - M7
     - One tie cell for every input of an island drives more than the kit's fanout
       limit of 8.
     - minor
     - A tie cell drives at most 8 inputs.
     - sign-off's fanout check on the final netlist
   * - N1
     - Both picks of one phase-2 cycle are pairs with a triplet part, and a part of the
       second is replaced after it was sent. Were only one pick kept, an SL1 replacement
       would replace the pair at the link by a single and an SL3 one would stand beside
       the pair.
     - serious
     - The sent list keeps both picks, each in its own lane of nine places.
     - ``pairs``, ``replace``
   * - N2
     - Replacements of parts of two or more different sent pairs arrive in one cycle.
     - serious
     - Each takes its own pair back on its own port, so up to four pairs enter in one
       cycle. A replacement of the other part of the same pair joins it.
     - ``pairs``, ``replace``
   * - N3
     - The sorter's entries take ports 4 and 6, and 5 and 7, through one input chosen by
       the phase, so a segment on a look-up port outside phase 2, or on a release port in
       phase 2, would be written with the other port's fields.
     - serious
     - The look-up compare and the write decision happen in phase 2 only, and a release
       enters two cycles after a phase-1 choice, which is never a phase 2, also across a
       ``hit_bc0`` out of step (*Rugao-TPG specification*, section *Late hold*).
     - every bench case, ``bc0_step`` across steps
