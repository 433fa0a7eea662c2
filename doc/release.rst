Rugao-TPG releases
==================

Rugao-TPG is the drift-tube trigger primitive generator of a barrel muon chamber trigger
ASIC, on IHP SG13G2 at 120.24 MHz (8.316 ns). Four copies of the hardened partition
``tpg_partition`` stand in a row under the top level ``rugao_tpg``, which feeds them hits,
pairs the two superlayers' candidates, holds late candidates in two SRAMs and sends two
64-bit segment words per bunch crossing. Release 1.0 was the platform's first release on
SG13G2 (tag ``sg13g2-r1``). Release 1.1 (tag ``sg13g2-r1.1``) changes no function: it adds
spare cells for fixes in metal alone, a clock tree at the top that no longer depends on
where the tree builder clusters, and the scan chains as built in the hand-off. Release 1.2
(tag ``sg13g2-r1.2``) mends six faults found after release 1.1, in the fit, the replacement
of a pair's part, the late hold after a ``hit_bc0`` out of step and ``seg_data`` in reset.
Release 1.3 (tag ``sg13g2-r1.3``) mends two faults of the top found after release 1.2: the
sorter dropped pairs whose entries sent pairs still held, and an unmatched SL3 replacement
paired and lost its replace flag.

Since release 1.3
-----------------

Main holds RTL that is not released. It mends two faults of the sorter's sent list found
after release 1.3, each with scenarios in the cases ``pairs`` and ``replace`` that fail on
release 1.3:

* The list kept one pick a phase-2 cycle and took back one pair a cycle, so a replacement
  of a part of the second pick's pair went on as a single, and a second take-back in a cycle
  was dropped into ``SORTER_DROPS``. The link then kept a muon's SL3 track twice or lost it.
  The list now keeps both picks in two lanes of nine places, written round the places of
  each lane, and every replacement of a sent pair's part takes its pair back on its own
  port.
* A pair taken back by its SL3 part's replacement left again with replace clear when its
  SL1 part was replaced while it was held. The entry now keeps its flag.

The top's logic is 41,942 cells against the ceiling of 42,000, which the locked limits now
set from a planned 28,000 cells. The top of this RTL first routed 2.166 ns short of setup,
because the flow's per-layer wire values, fitted on the partition, read its long signal nets
1.56 times low in its crowded north band. The top's flow (commit 6bd3896) now estimates its
wires from the extraction rules that sign-off's extractor reads, cuts every wire over 800 um
at placement and global routing, and runs its post-route ECO in two rounds, the second on the
extraction of the first, with the antenna repair of the first routing and a fifth of each
slew limit in hand; where the clock root drives more than the fanout limit, the first round
moves the south runs onto a feed (run r28).

Main's top is not released. The release run r29 (commit 3bfc87d) gave SIGNOFF PASS at both
levels, in full and at the release bars, with the top at setup +0.050 ns, hold +0.096 ns,
41,942 logic cells of 42,000 and clock insertion 3.524 to 3.976 ns. One of its routed scan
chains did not trace: the top's setup repair, which may rebuild logic from nets near by,
had written the buffers and inverters of the scan path into ``u_sorter.event_drop[0]`` anew
as two NAND2 gates that a functional net enters. The flow now holds the scan paths' nets
while that repair runs, first gives a path net that functional logic shares a driver of its
own, and fails any stage from placement on where a scan input is fed through other logic
(run r30). The top's floorplan also keeps a strip of 10 um free of cells under each
late-hold SRAM for its pins. The working build of that flow routes clean, and all eight
chains of its routed netlist shift, but it misses setup by 1.363 ns on sign-off's
extraction, and its ECO rounds (-0.445 ns after the first) left 2,125 router markers, so no
layout of main's top is finished. Release 1.3 stays the current release,
and it still has both faults of the sent list.

Release 1.3
-----------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tag
     - ``sg13g2-r1.3``
   * - release commit
     - ``9d5b134``, the commit of the release run r26, whose hand-off names it in its
       ``SOURCE`` file with a clean working tree
   * - RTL, reference model, testbench cases
     - the sorter and the correlator changed after freeze for two faults, each with a case
       that fails on release 1.2 (*Rugao-TPG specification*, section RTL changes after
       freeze); the partition's RTL and layout are those of release 1.2
   * - outlines
     - as in release 1.0, held by the locked limits
   * - process
     - IHP SG13G2, the kit's own decks and rules unchanged

What changed against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **Sent list.** A picked pair with a triplet part leaves its sorter entry at its pick and
  waits in a sent list of nine places, one a crossing, where a replacement of a part can
  still take it back. The eight entries now hold only segments still to be sent, so 90
  pairs at one a crossing all reach ``seg_data`` (case ``pairs``; 18 were dropped on the
  old rules). Only the first pick of a phase-2 cycle with a triplet part is kept, because
  a place for both does not fit under the top's cell limit; one pair is taken back a
  cycle, and a second sent pair's replacement in that cycle is dropped and counted in
  ``SORTER_DROPS``.
* **Unmatched SL3 replacements.** They leave at once as singles with replace set and take
  no part in the pairing, and a held single whose replacement arrives in a phase-2 cycle
  sits out that pick (case ``replace``).
* **Cells.** The sorter's entries take the look-up and release ports, which never carry
  segments in the same phase, through one input each, and the top is synthesized at the
  highest effort: 39,897 cells, 38,582 of them logic cells against the ceiling of 39,000
  (run r25).
* **Flow.** A wide clock gate of the top stands at the median of its registers, an SRAM's
  clock pin may trail its capture registers where the pin ahead of them would be further
  than 0.3 ns away, and the top's ECO keeps a fifth of each capacitance limit in hand and
  repairs again after its timing repair (run r25).

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Run r26 rebuilt both levels from a clean checkout of the release commit with an empty build
folder and ran each level's sign-off in a run of its own, the partition first. Its final
DEF and GDS of both levels are byte for byte those of the working build of run r25, on
which runs/signoff.csv was renewed, and the partition's are those of release 1.2.

.. list-table:: Sign-off verdicts, run r26
   :header-rows: 1

   * - level
     - whole run
     - release bars
   * - ``tpg_partition``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ``rugao_tpg``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks

.. list-table:: Setup and hold WNS by mode and corner, sign-off, run r26 (TNS 0 everywhere)
   :header-rows: 1

   * - level, mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - partition, func
     - +0.799 / +2.669 / +3.162
     - +0.304 / +0.172 / +0.093
   * - partition, shift
     - +17.644 / +18.511 / +19.004
     - +0.304 / +0.172 / +0.093
   * - top, func
     - +0.089 / +2.278 / +2.924
     - +0.245 / +0.154 / +0.089
   * - top, shift
     - +11.663 / +14.803 / +16.618
     - +0.245 / +0.154 / +0.089

The design is not signed off in full, because the RC correlation and the partition's column
utilization miss their targets (see Open items of release 1.3).

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Release 1.2 (run r23) against release 1.3 (run r26), the top
   :header-rows: 1

   * - figure
     - 1.2, r23
     - 1.3, r26
   * - pairs of the case ``pairs`` sent, of 90
     - 72 in the reference model on the old rules; the bench misses the first at cycle 2083
     - 90
   * - cells after synthesis / logic cells (ceiling 39,000)
     - 40,128 / 38,680
     - 39,897 / 38,582
   * - registers
     - 5,813
     - 6,497
   * - cells placed, cell area (um2)
     - 53,417, 827,789
     - 58,165, 933,215
   * - setup, func, slow / hold, fast (ns)
     - +0.127 / +0.090
     - +0.089 / +0.089
   * - flat ``clk`` insertion and skew, slow (ns)
     - 3.163 to 3.622, 0.459
     - 3.460 to 4.135, 0.675
   * - flat skew, typ / fast (ns)
     - 0.256 / 0.175
     - 0.415 / 0.251
   * - SRAM clock offsets, partitions / top (ns)
     - 0.178 / 0.091
     - 0.178 / 0.025
   * - power on the workload (mW)
     - 133.7
     - 141.7
   * - IR drop, worse net
     - 1.087%
     - 1.300%
   * - wire length (m)
     - 5.09
     - 5.79
   * - scan chains (flops)
     - 2,738 to 2,740
     - 2,824 to 2,826
   * - spare islands
     - 36 (1.04%)
     - 38 (0.98%)
   * - hits per cycle, latency (cycles)
     - 1.000, 33
     - 1.000, 33
   * - coverage, lines / branches
     - 99.12% / 97.25%
     - 99.14% / 97.39%
   * - mutants caught, all / control
     - 96.7% / 100%
     - 93.3% / 100%

The partition's figures are those of release 1.2.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* RC correlation and the partition's column utilization (signoff/pending), as in release
  1.2: 42.3% of 10,829 nets within 10% against 90%, and 60.5% against 52% within 6 points.
* The sent list keeps one pair with a triplet part a phase-2 cycle. Where both picks are
  such pairs, a replacement of a part of the second goes on unmatched (*Rugao-TPG design
  review*, N1). Two replacements of different sent pairs in one cycle keep the second pair
  as sent.
* The top's setup slack is +0.089 ns, on the correlator's look-up slot into the sorter.
  Routing lost 1.1 ns there from global routing, which the ECO regained.
* Flat ``clk`` skew is 0.675 ns at the slow corner against the limit of 0.7 ns; the latest
  sinks are SL1 queue slot registers placed in the south band, 1.1 mm from the rest of
  their gate's registers. The top's tree has 0.9 repeaters and 0.9 delay buffers of the
  builder a path under the wide gates of the sent list.
* The router's timer reads the far-end slew of long nets well below sign-off's; only
  sign-off's electrical check judges slew as sign-off does.
* Sign-off's mutant draw of run r26 left two of the top's 30 mutants alive. The case
  ``replace`` catches the one in the sorter since commit 76a41db, after the release commit
  (a sign-off run of the mutant group on that commit: 29 of 30, 96.7%); the other makes a
  synchronizer's first stage unreset, which no case at the pins sees.
* The weaknesses of release 1.2 stand: the sorter's cycle-ahead search bounds, the
  arbiter's suppression of a right quadruplet, the partition's AND-gate bad copy left
  undecided, and only scan shift checked.

Rebuild, sign off and hand off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The steps are those of release 1.1 below, on the release commit ``9d5b134``. The tag is set
where the release is kept::

    git tag -a sg13g2-r1.3 -m "Rugao-TPG release 1.3: sorter sent list and unmatched SL3 replacements" 9d5b134

Release 1.2
-----------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tag
     - ``sg13g2-r1.2``
   * - release commit
     - ``a55d2ae``, the commit of the release run r23, whose hand-off names it in its
       ``SOURCE`` file with a clean working tree
   * - RTL, reference model, testbench cases
     - changed after freeze for six faults, each with a case that fails on release 1.1
       (*Rugao-TPG specification*, section RTL changes after freeze); the locked top-level
       testbench's idle-output assertion holds ``seg_data`` at zero
   * - outlines
     - as in release 1.0, held by the locked limits
   * - process
     - IHP SG13G2, the kit's own decks and rules unchanged

What changed against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **Fit.** Every hit forms both triplet types, each solver lane offers two lateralities, and
  the fitter joins the type A and type B options whose sides agree in layers 1 and 2 and
  whose time zeros lie closest. In the reference model 0.906 of in-time four-hit tracks at
  0.3 to 0.6 half-cell per layer now come out with their time zero, beta and slope, against
  0.262 before (case ``fit``).
* **Replacement of a pair's part.** A replacement of either part of a pair takes that
  part's place, in the sorter or within nine crossings after the pair was sent, when the
  pair is sent again with replace set (case ``replace``).
* **Late hold across a** ``hit_bc0`` **out of step.** A release carries its own address and
  write-list slot (case ``bc0_step``).
* ``seg_data`` **in reset.** It clears with ``rst_n`` (case ``core_reset``).
* **Flow.** The timer's warning of tied pins on a timing model is no longer accepted. The
  top's setup repair may rebuild logic and swap pins at the higher effort, since the
  sorter's entry writes grew (run r22).

The partition grew from 22,439 to 27,137 cells after synthesis and the top from 37,449 to
40,128 (38,680 logic cells against the ceiling of 39,000). Hits per cycle stay 1.000 and the
workload's latency figure went from 34 to 33 cycles, against the limit of 36.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Run r23 rebuilt both levels from a clean checkout of the release commit with an empty build
folder and ran each level's sign-off in a run of its own, the partition first. Its final
DEF, GDS and netlists are byte for byte those of the working build of run r22, on which
runs/signoff.csv was renewed.

.. list-table:: Sign-off verdicts, run r23
   :header-rows: 1

   * - level
     - whole run
     - release bars
   * - ``tpg_partition``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ``rugao_tpg``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks

.. list-table:: Setup and hold WNS by mode and corner, sign-off, run r23 (TNS 0 everywhere)
   :header-rows: 1

   * - level, mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - partition, func
     - +0.799 / +2.669 / +3.162
     - +0.304 / +0.172 / +0.093
   * - partition, shift
     - +17.644 / +18.511 / +19.004
     - +0.304 / +0.172 / +0.093
   * - top, func
     - +0.127 / +2.440 / +2.901
     - +0.279 / +0.170 / +0.090
   * - top, shift
     - +11.784 / +15.074 / +16.905
     - +0.279 / +0.170 / +0.090

The design is not signed off in full, because the RC correlation and the partition's column
utilization miss their targets (see Open items of release 1.2).

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Release 1.1 (run r21) against release 1.2 (run r23)
   :header-rows: 1

   * - figure
     - 1.1, r21
     - 1.2, r23
   * - cells after synthesis, partition / top
     - 22,439 / 37,449
     - 27,137 / 40,128
   * - cell area, partition / top (um2)
     - 455,075 / 778,222
     - 522,542 / 827,789
   * - partition utilization, column / bands
     - 52.3% / 49.5 to 53.3%
     - 60.5% / 50.4 to 53.8%
   * - setup, func, slow, partition / top (ns)
     - +0.847 / +0.102
     - +0.799 / +0.127
   * - hold, fast, partition / top (ns)
     - +0.071 / +0.093
     - +0.093 / +0.090
   * - flat ``clk`` insertion and skew, slow (ns)
     - 3.270 to 3.666, 0.396
     - 3.163 to 3.622, 0.459
   * - flat skew, typ / fast (ns)
     - 0.271 / 0.187
     - 0.256 / 0.175
   * - SRAM clock offsets, partitions / top (ns)
     - 0.146 / 0.093
     - 0.178 / 0.091
   * - depth of the top's tree, registers (mean)
     - 18 to 29 (21.6)
     - 17 to 33 (19.6)
   * - power on the workload, partition / top (mW)
     - 24.37 / 120.9
     - 25.64 / 133.7
   * - IR drop, partition / top, worse net
     - 0.073% / 0.742%
     - 0.099% / 1.087%
   * - RC correlation, nets within 10% / endpoint slack
     - 42.0% of 9,461 / 0.034 ns
     - 42.3% of 10,829 / 0.026 ns
   * - scan chains, partition / top (flops)
     - 938 to 939 / 2,577 to 2,579
     - 1,001 to 1,002 / 2,738 to 2,740
   * - spare islands, partition / top
     - 14 (0.74%) / 32 (0.98%)
     - 17 (0.78%) / 36 (1.04%)
   * - hits per cycle, latency (cycles)
     - 1.000, 34
     - 1.000, 33
   * - coverage, lines / branches, top
     - 99.05% / 97.06%
     - 99.12% / 97.25%
   * - mutants caught, partition / top (all)
     - 93.3% / 96.7%
     - 96.7% / 96.7%
   * - hand-off files
     - 89 (437 MB)
     - 89 (491 MB)

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* RC correlation (signoff/pending). The flow's per-layer values put 42.3% of the 10,829 nets
  over 50 um within 10% of extraction on wire capacitance, against 90%; the endpoint half
  holds (0.026 ns of 0.25 ns). The cause and the attempts are those of release 1.0 below.
* Partition column utilization (signoff/pending). The column holds 60.5% after routing
  against 52% within 6 points, on the outline locked at RTL freeze, since the mends added
  4,700 cells. No flow setting gives the 20,000 um2 that it needs (run r24).
* The top's setup slack is +0.127 ns at the slow corner, on the sorter's entry writes, which
  run between the sorter and the correlator and back within one cycle.
* The sorter's replacement search rests on bounds that the testbench cannot enforce: a
  replacement comes at least three cycles after its first candidate, an identifier does not
  recur within a replacement's reach, and a word handed over from write-list slot 7 or
  older is no longer replaced.
* The arbiter suppresses a right quadruplet where a triplet of another time zero still holds
  its group. Triplet overflows in the workload rose from 663 to 1,046.
* The partition's equivalence proof leaves its AND-gate bad copy undecided; the NAND-gate
  copy is found different (run r24).
* Sign-off's own comparison of the synthesized top leaves 1 of 18,491 compare points to
  random cycles (the project's proof is complete). Only scan shift is checked, and power
  leaves out glitches.

Rebuild, sign off and hand off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The steps are those of release 1.1 below, on the release commit ``a55d2ae``. The tag is set
where the release is kept::

    git tag -a sg13g2-r1.2 -m "Rugao-TPG release 1.2: fit, pair-part replacement, late hold and seg_data mends" a55d2ae

Release 1.1
-----------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tag
     - ``sg13g2-r1.1``
   * - release commit
     - ``2f934c3``, the commit of the release run r21, whose hand-off names it in its
       ``SOURCE`` file with a clean working tree
   * - RTL, reference model, testbench cases
     - as in release 1.0 (commit 85a8e60); the testbench files stand in the lock
   * - outlines
     - as in release 1.0, held by the locked limits
   * - process
     - IHP SG13G2, the kit's own decks and rules unchanged

What changed against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **Top clock tree.** In release 1.0 the tree builder laid its own runs across the 6.2 mm
  bands, and its choice of how to join far clusters changed between two layouts with the
  same settings: 23 to 27 levels and 4.463 ns of insertion in run r19 against 14 to 18 and
  3.655 ns in run r15 (run r20). The top's clock script now draws the long runs itself (a
  trunk to each partition, an H-tree of eight taps over the north band, runs to the south
  band's register groups and to the widest clock gates) and the builder only clusters the
  registers under each tap. Every tap, gate run and trunk is padded and trimmed to one mean
  latency at the slow corner, at placement, at global routing and again in the ECO stage on
  the routed layout's extraction. The partition's latency is read from its final report.
  (*Rugao-TPG specification*, section Clock.)
* **Spare cells.** Both levels carry islands of spare scan flops, NAND, NOR, AOI, OAI, MUX,
  inverters and buffers among each region's logic, about 1% of the region's cells, created
  before scan stitching so that the spare flops sit on the chains (*Rugao-TPG
  specification*, section Spare cells). The hand-off carries each level's spare list.
* **Scan view.** The hand-off carries each level's scan chains as traced from the routed
  netlist, in shift order (*Rugao-TPG integration notes*, section Test).
* **Top placement and margins.** With the spares the partition's views changed, and the
  top's netlist and placement with them. The top now places routability-driven at a density
  of 0.55, the builder's trees under the taps keep 0.1 ns of skew, repair at global route
  keeps 0.40 ns, and the route stage repairs antenna faults that detailed routing leaves
  (run r20; *Rugao-TPG specification*, section Sizes and margins).

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Each level is signed off by the sign-off command in a run of its own, the partition first,
and the top's run reads the partition's views and GDS. Run r21 ran both from a clean checkout
of the release commit with an empty build folder.

.. list-table:: Sign-off verdicts, run r21
   :header-rows: 1

   * - level
     - whole run
     - release bars
   * - ``tpg_partition``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ``rugao_tpg``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks

.. list-table:: Setup and hold WNS by mode and corner, sign-off, run r21 (TNS 0 everywhere)
   :header-rows: 1

   * - level, mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - partition, func
     - +0.847 / +2.947 / +3.328
     - +0.213 / +0.126 / +0.071
   * - partition, shift
     - +18.088 / +18.789 / +19.170
     - +0.213 / +0.126 / +0.071
   * - top, func
     - +0.102 / +2.576 / +3.049
     - +0.274 / +0.167 / +0.093
   * - top, shift
     - +12.958 / +15.760 / +17.296
     - +0.274 / +0.167 / +0.093

The design is still not signed off in full, because the RC correlation misses its target
(see Open items of release 1.1).

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Release 1.0 (run r19) against release 1.1 (run r21)
   :header-rows: 1

   * - figure
     - 1.0, r19
     - 1.1, r21
   * - flat ``clk`` insertion, slow (ns)
     - 3.961 to 4.463
     - 3.270 to 3.666
   * - flat ``clk`` skew, slow / typ / fast (ns)
     - 0.501 / 0.312 / 0.227
     - 0.396 / 0.271 / 0.187
   * - SRAM clock offsets, partitions / top (ns)
     - 0.255 / 0.042
     - 0.146 / 0.093
   * - depth of the top's tree, registers (mean)
     - 25 to 29 (25.8)
     - 18 to 29 (21.6)
   * - the builder's own repeaters and delay buffers a path
     - 10.3 and 2.9
     - 0.3 and 0.2
   * - partitions' mean latencies apart (ns)
     - 0.193
     - 0.033
   * - cells after synthesis, partition / top
     - 22,439 / 37,381
     - 22,439 / 37,449
   * - cell area, partition / top (um2)
     - 450,470 / 758,501
     - 455,075 / 778,222
   * - spare cells, share of the cell area
     - none
     - 0.74% (partition), 0.98% (top)
   * - partition utilization, column / bands
     - 51.9% / 47.0 to 51.0%
     - 52.3% / 49.5 to 53.3%
   * - setup, func, slow, partition / top (ns)
     - +0.921 / +0.363
     - +0.847 / +0.102
   * - hold, fast, partition / top (ns)
     - +0.088 / +0.088
     - +0.071 / +0.093
   * - power on the workload, partition / top (mW)
     - 23.93 / 116.9
     - 24.37 / 120.9
   * - IR drop, partition / top, worse net
     - 0.061% / 0.649%
     - 0.073% / 0.742%
   * - RC correlation, nets within 10% / endpoint slack
     - 41.7% / 0.048 ns
     - 42.0% / 0.034 ns
   * - stage setup margins (ns)
     - 0.50, 0.05, 0.05, 0
     - 0.50, 0.05, 0.40, 0.10
   * - scan chains of the top (flops)
     - 2,555 to 2,557
     - 2,577 to 2,579
   * - hand-off files
     - 83
     - 89 (437 MB)

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* RC correlation (the row of signoff/pending). The flow's per-layer values put 42.0% of the
  9,461 nets over 50 um within 10% of extraction on wire capacitance, against 90% (run r21);
  the cause and the attempts are those of release 1.0 below. The endpoint half holds (0.034
  ns of 0.25 ns).
* The top's setup slack is small: +0.102 ns at the slow corner, on the sorter's paths. The
  netlist that came with the partition's new views placed with 8% more wire than in release
  1.0, and the top closed only with routability-driven placement, a global-route margin of
  0.40 ns and an ECO margin of 0.10 ns (run r20). A later change to either level may need
  the same work again.
* The partition's own tree is built by the tree builder alone and can flip between two
  structures on small changes of its input: with another rule for the spare islands' places
  it reached 2.269 ns against the partition's budget of 2.2 ns (run r20). The rule in use was
  kept because it passed (1.802 ns).
* The partitions' mean latencies lie 0.033 ns apart on the extraction, not the 0.02 ns that
  the trim aims at, since the ECO's last pads are whole buffers.
* Sign-off's own comparison of the synthesized top with its RTL leaves 2 of 17,693 points
  to random cycles; the project's proof is complete. Surviving mutants 8 and 28 (partition)
  and 18 (top) are those of release 1.0.
* Only scan shift is checked; no test patterns are delivered. Power leaves out glitches.

Rebuild, sign off and hand off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit whose ``build`` folder is empty, with the
installed tools named in tools/ and the sign-off command:

#. ``make signoff`` rebuilds both levels from the sources to GDS, runs the whole sign-off of
   the partition and then of the top, the project's own checks with the set-up results, and
   both levels again at their release bars. It fails if any step failed, and the RC
   correlation is expected to be the only failure.
#. ``make handoff`` collects the hand-off into ``build/handoff/``. Its ``SOURCE`` file must
   name the release commit and a clean working tree, and ``sha256sum -c MANIFEST.sha256`` in
   that folder must pass.
#. ``make checks-bad`` shows every project check failing on its bad input.
#. The tag is set where the release is kept, on the release commit::

       git tag -a sg13g2-r1.1 -m "Rugao-TPG release 1.1: spare cells, drawn top clock, scan view" 2f934c3

Release 1.0
-----------

The notes of release 1.0 follow as they were written; its commit stays buildable.


Rugao-TPG is the drift-tube trigger primitive generator of a barrel muon chamber trigger
ASIC, on IHP SG13G2 at 120.24 MHz (8.316 ns). Four copies of the hardened partition
``tpg_partition`` stand in a row under the top level ``rugao_tpg``, which feeds them hits,
pairs the two superlayers' candidates, holds late candidates in two SRAMs and sends two
64-bit segment words per bunch crossing. Release 1.0 is the platform's first release on
SG13G2 and carries the tag ``sg13g2-r1``.

Release
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tag
     - ``sg13g2-r1``
   * - release commit
     - ``85a8e60``, the commit of the release run r19, whose hand-off names it in
       its ``SOURCE`` file with a clean working tree
   * - RTL
     - frozen at commit 7a22607, with one change after freeze (the epoch start without its
       four always-zero bits, *Rugao-TPG specification*, section RTL changes after freeze)
   * - outlines
     - partition 1,506.24 x 997.92 um, top 6,224.16 x 1,406.16 um, fixed at RTL freeze and
       held by the locked limits
   * - process
     - IHP SG13G2, the kit's own decks and rules unchanged

The hand-off of this commit is the folder that ``make handoff`` writes, described in
*Rugao-TPG integration notes*, section Hand-off folder. Commits after the release commit
add only the records and documents of the release run.

Sign-off
~~~~~~~~

Each level is signed off by the sign-off command in a run of its own, the partition first.
The top's run reads the partition's views and GDS and treats the partition as a black box
that passed in its own run. Only the verdict SIGNOFF PASS counts as signed off, in the whole
run and at the release bars. Run r19 ran both from a clean checkout of the release commit
with an empty build folder.

.. list-table:: Sign-off verdicts, run r19
   :header-rows: 1

   * - level
     - whole run
     - release bars
   * - ``tpg_partition``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ``rugao_tpg``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks

Sign-off's DRC, antenna and LVS checks found no marker, no antenna fault and a clean
comparison at both levels. The design is still not signed off in full, because one of the
project's own checks misses its target (see Open items).

Targets and results
~~~~~~~~~~~~~~~~~~~

The limits are the specification's (*Rugao-TPG specification*), the locked limits of each
level that sign-off reads, sign-off's own release bars, and the limits of the project's
set-up checks. Every measured figure is from run r19.

.. list-table:: Targets against measured figures, run r19
   :header-rows: 1

   * - target
     - limit
     - limit from
     - measured
   * - setup at 8.316 ns, every mode and corner
     - no negative slack
     - sign-off, on the specification's clocks
     - partition +0.921 ns, top +0.363 ns (func, slow); TNS 0
   * - hold, every mode and corner
     - no negative slack
     - sign-off, on the specification's clocks
     - partition +0.088 ns, top +0.088 ns (fast); TNS 0
   * - own hits accepted per cycle, each partition
     - at least 1.0
     - locked limits of both levels
     - 1.000
   * - latency from hit pin to ``seg_data``
     - at most 36 cycles
     - specification, Latency, and the top's locked limits
     - 34 cycles
   * - partition die area
     - 1,503,000 to 1,503,200 um2
     - partition's locked limits
     - 1,503,107 um2
   * - top die area
     - 8,752,000 to 8,752,400 um2
     - top's locked limits
     - 8,752,165 um2
   * - static IR drop
     - 1.5% a level
     - locked limits of both levels
     - partition 0.061%, top 0.649% (0.71% both levels)
   * - port budgets (inputs 3.3 ns, outputs 4.2 ns, AHB 11.0 ns)
     - no negative slack
     - top's locked limits
     - inputs +2.711 ns, outputs +1.185 ns (func, slow, flat timing)
   * - clock insertion from the ``clk`` pin, flat
     - at most 5.1 ns, skew at most 0.7 ns
     - specification, Clock
     - 4.463 ns at most, skew 0.501 ns (slow)
   * - SRAM clock pin against its capture registers
     - within 0.3 ns
     - specification, Sizes and margins
     - 0.255 ns (partition), 0.042 ns (top)
   * - partition utilization, column and each band
     - near 52%
     - specification, Outlines at RTL freeze
     - column 51.9%, bands 47.0 to 51.0%
   * - the flow's routed slack against sign-off's
     - within 0.010 ns
     - set-up checks
     - 0.000 ns, both levels, both corners, setup and hold
   * - per-layer RC against extraction, nets over 50 um within 10%
     - 90%
     - specification, Sizes and margins
     - 41.7% (open)
   * - per-layer RC against extraction, slack of the 200 worst endpoints
     - within 0.25 ns
     - specification, Sizes and margins
     - 0.048 ns at most
   * - stage setup margins
     - each at most 8% of the period
     - specification, Sizes and margins
     - 0.50, 0.05 and 0.05 ns at placement, clock tree and global route (6.0%, 0.6%, 0.6%),
       0 at the routed stage
   * - partition size
     - 16,000 cells (estimate)
     - specification, Sizes and margins
     - 22,439 cells
   * - top's own size
     - 13,000 cells (estimate)
     - specification, Sizes and margins
     - 37,381 cells
   * - mutants caught by the testbench, all and control logic
     - 85% and 70%
     - sign-off
     - partition 93.3% and 100%, top 96.7% and 100%
   * - line and branch coverage
     - 90% each
     - sign-off
     - partition 98.77% and 96.88%, top 99.05% and 97.06%

The size estimates were made before the first synthesis and are not limits. The outlines
fixed at RTL freeze and the utilization check bound the real size (*Rugao-TPG design
review*, R9).

Open items
~~~~~~~~~~

The one row of signoff/pending:

* RC correlation. The flow's per-layer RC values put 41.7% of the 9,486 nets over 50 um
  within 10% of extraction on wire capacitance, against 90% (runs r14 and r19, one layout).
  A net's extracted capacitance follows what runs beside and across it: a neighbour on the
  next track over half its length takes it from 0.85 to 1.34 times its per-layer value, and
  without neighbours the crossing metal above and below takes it from 0.76 to 0.91 (run
  r17). The best per-layer values a search found reach 37.5% on the exact routed wires (run
  r16), and a spacing rule on long nets gave 31.9% and was taken out (run r17). The endpoint
  half of the check holds (0.048 ns of 0.25 ns). The delivered SPEF comes from extraction,
  and the flow times its routed layout on it, so only the flow's estimates before routing
  are affected.

Known weaknesses:

* Sign-off's own comparison of the synthesized top with its RTL leaves 2 of 17,693 points
  (two bits of the sorter's drop backlog) to 20,000 random cycles. The project's equivalence
  proof of the synthesized top is complete (``make top-equiv``).
* Sign-off's top-level DRC treats the partitions and the kit's SRAMs as black boxes. Each
  partition passes DRC in its own run, and the SRAM layouts are the kit's. Density is not
  checked at either level, since fill is placed at chip level.
* The top's clock tree came out deeper in this layout than in run r15 with the same
  settings (23 to 27 levels against 14 to 18), so the insertion from the ``clk`` pin rose
  from 3.655 to 4.463 ns at the slow corner, inside the 5.1 ns budget.
* Only scan shift is checked (``make scan-shift-top-routed``); no test patterns are delivered.
* Power is taken from activity without cell delays, so glitch power is left out.

Surviving mutants (*Top-level testbench*, section Surviving mutants, and run r12):

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - change
     - why no run catches it
   * - partition
     - 8
     - ``stat_hit_accepted`` without its reset
     - it loads 0 at every edge during reset and differs only before the next edge, while
       the counters that read it are held in reset too
   * - partition
     - 28
     - the triplet search's whole-crossing difference of +16 turned into 0 for the layer
       above
     - no stored entry is ever 16 crossings later than the searching hit
   * - top
     - 18
     - the first stage of the register file's ``req`` synchronizer without its reset
     - ``req`` is withdrawn long before the end of a minimum-length core reset

Rebuild, sign off and hand off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit whose ``build`` folder is empty, with the
installed tools named in tools/ and the sign-off command:

#. ``make signoff`` rebuilds both levels from the sources to GDS, runs the whole sign-off of
   the partition and then of the top, the project's own checks with the set-up results, and
   both levels again at their release bars (``build/signoff/NAME_release``). It fails if any
   step failed, and the RC correlation is expected to be the only failure.
#. ``make handoff`` collects the hand-off into ``build/handoff/``. Its ``SOURCE`` file must
   name the release commit and a clean working tree, and ``sha256sum -c MANIFEST.sha256`` in
   that folder must pass.
#. The tag does not travel with a copy of the repository, so it is set where the release is
   kept, on the release commit::

       git tag -a sg13g2-r1 -m "Rugao-TPG release 1.0, first SG13G2 release" 85a8e60
