Run records
===========

Each run that decided something has a short record here, failed ones too. The table
gives the stage each run reached and its main figures. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty, ideal clocks before the
clock tree. Area is the standard-cell area, without the SRAMs. Overflow and DRC are
blank until a run reaches routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold, slow / fast (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - both
     - synthesis
     - -0.71 (partition), -2.47 (top)
     - -48.3 (partition), -554.7 (top)
     -
     -
     -
     - 355,900 (partition), 31,880 cells (top)
     - *First synthesis*
   * - r02
     - ``tpg_partition``
     - placement
     - 0.000 (worst +0.626)
     - 0.000
     - -0.378 / -0.170 (SRAM inputs, no hold repair yet)
     -
     -
     - 435,895
     - *Partition placement*
   * - r03a
     - ``rugao_tpg``
     - placement
     - -1.353
     - -6.217
     - +0.300 / +0.093
     -
     -
     -
     - *Top placement*
   * - r03b
     - ``rugao_tpg``
     - placement
     - 0.000 (worst +0.268)
     - 0.000
     - +0.292 / +0.090
     -
     -
     - 604,139
     - *Top placement*
   * - r04
     - ``tpg_partition``
     - routed, signed off
     - 0.000 (worst +0.827 at sign-off)
     - 0.000
     - +0.297 / +0.062 (sign-off)
     - 0
     - 0
     - 452,147
     - *Partition routing and sign-off*
   * - r05
     - ``rugao_tpg``
     - detailed route, 6 shorts
     - -0.373
     - -1.088
     - +0.201 / +0.081
     - 0
     - 6 shorts
     - 649,207
     - *Top routing, first attempt*

   * - r06
     - ``tpg_partition``
     - routed on the frozen outline
     - 0.000 (worst +0.843)
     - 0.000
     - +0.252 / +0.084
     - 0
     - 0
     - 452,098
     - *Partition on its frozen outline, and the set-up results*
   * - r07a
     - ``rugao_tpg``
     - placement, SRAMs at the ends
     - -1.199
     - -221.8
     -
     -
     -
     -
     - *Top layout on the frozen partition*
   * - r07e
     - ``rugao_tpg``
     - routed (RTL of 77a15ca)
     - 0.000 (worst +0.398)
     - 0.000
     - +0.287 / +0.080
     - 0
     - 0
     - 644,698
     - *Top layout on the frozen partition*
   * - r07g
     - ``rugao_tpg``
     - global route (write-list RTL)
     - -1.042
     - -2.038
     - +0.325 / +0.101
     - 0
     -
     - 735,177
     - *Top layout on the frozen partition*

   * - r08
     - ``tpg_partition``
     - signed off
     - 0.000 (worst +0.850)
     - 0.000
     - +0.278 / +0.083
     - 0
     - 0
     - 452,098
     - *Sign-off of both levels at RTL freeze*
   * - r08
     - ``rugao_tpg``
     - signed off
     - 0.000 (worst +0.354)
     - 0.000
     - +0.079 (worst)
     - 0
     - 0
     - 754,740
     - *Sign-off of both levels at RTL freeze*
   * - r09
     - ``rugao_tpg``
     - DRC of the merged GDS around sign-off's markers
     -
     -
     -
     -
     - 0
     -
     - *Merged top GDS around sign-off's DRC markers*
   * - r10
     - both
     - release bars passed
     - 0.000 (worst +0.850 and +0.354)
     - 0.000
     - +0.083 and +0.079 (worst)
     - 0
     - 0
     - 452,098 and 754,740
     - *Release bars and hand-off views*
   * - r11
     - both
     - rebuilt; partition sign-off and top release bars passed; whole merged top checked
     - 0.000 (worst +0.850 and +0.354)
     - 0.000
     - +0.083 and +0.079 (worst)
     - 0
     - 0
     - 452,098 and 754,740
     - *Top views and the whole merged top*
   * - r12
     - both
     - signed off again with the cases that reach the top's surviving mutants; whole
       merged top DRC finished, extra rules included
     - 0.000 (worst +0.850 and +0.354)
     - 0.000
     - +0.083 and +0.079 (worst)
     - 0
     - 0
     - 452,098 and 754,740
     - *Surviving mutants and the views' corners*
   * - r13
     - ``rugao_tpg``
     - top release bars passed with the supply at the strap ends; flat port paths; bad
       inputs of the project's checks
     - 0.000 (worst +0.354)
     - 0.000
     - +0.079 (worst)
     - 0
     - 0
     - 754,740
     - *Top IR drop from the strap ends, flat port paths and bad inputs*
   * - r14a
     - ``rugao_tpg``
     - routed on the new partition views; flat clock skew 0.708 ns over 0.7, stopped
     - 0.000 (flow, worst +0.635)
     - 0.000
     - +0.082 (flow, fast)
     - 0
     - 0
     -
     - *Epoch start without its constant bits, and both levels again*
   * - r14
     - both
     - RTL change after freeze; both levels signed off in full and at their release bars
     - 0.000 (worst +0.921 and +0.178)
     - 0.000
     - +0.088 and +0.082 (worst)
     - 0
     - 0
     - 450,470 and 757,541
     - *Epoch start without its constant bits, and both levels again*
   * - r15
     - ``rugao_tpg``
     - laid out again with the SRAM clock feed's first pad beside its driver; signed off in
       full and at its release bars, flat skew 0.470 ns
     - 0.000 (worst +0.394)
     - 0.000
     - +0.217 / +0.064
     - 0
     - 0
     - 751,229
     - *Top clock tree without the late SL3 branch*
   * - r16
     - ``tpg_partition``
     - no new layout: the routed partition of r14 read against extraction, with a search for
       the best per-layer capacitance values (37.5% of nets within 10% at best, 90% asked)
     -
     -
     -
     -
     -
     -
     - *Per-layer values searched against extraction*
   * - r17
     - ``tpg_partition``
     - the nets' surroundings read against extraction, then routed once with a spacing rule on
       nets spanning 40 um or more; 31.9% of nets within 10% (41.7% without), rule taken out
     - 0.000 (worst +0.897)
     - 0.000
     - +0.277 / +0.073
     - 0
     - 0
     - 450,995
     - *Surroundings of the nets, and a spacing rule on long nets*
   * - r18
     - both
     - routed and extracted at sign-off's RC corners by sign-off's extractor, post-route ECO
       stage (nothing to repair); the flow's routed slack equals sign-off's on both levels
     - 0.000 (worst +0.922 partition, +0.362 top)
     - 0.000
     - +0.283 / +0.081 (partition), +0.290 / +0.088 (top)
     - 0
     - 0
     - 450,470 (partition), 758,501 (top)
     - *The flow's routed timing at sign-off's RC corners*
   * - r19
     - both
     - release run of commit 85a8e60 from an empty build: both levels SIGNOFF PASS in full
       and at the release bars, hand-off of 83 files; RC capacitance correlation still open
     - 0.000 (worst +0.921 partition, +0.363 top, sign-off)
     - 0.000
     - +0.282 / +0.088 (partition), +0.290 / +0.088 (top)
     - 0
     - 0
     - 450,470 (partition), 758,501 (top)
     - *Release run of release 1.0*
   * - r20
     - top (partition for the spares)
     - the top's tree drawn to taps, spare cells at both levels, the top's placement and
       global-route margin for the new netlist, in working builds
     - 0.000 (worst +0.003, top, routed)
     - 0.000
     - +0.306 / +0.095 (top, routed)
     - 0
     - 0
     - 455,075 (partition), 779,983 (top)
     - *Top clock at its cause, spare cells and the top's placement*
   * - r21
     - both
     - release run of commit 2f934c3 from an empty build: both levels SIGNOFF PASS in full
       and at the release bars, hand-off with scan chain tables and spare lists; RC
       capacitance correlation still open
     - 0.000 (worst +0.847 partition, +0.102 top, sign-off)
     - 0.000
     - +0.213 / +0.071 (partition), +0.274 / +0.093 (top)
     - 0
     - 0
     - 455,075 (partition), 778,222 (top)
     - *Release run of release 1.1*
   * - r22
     - both
     - working build of commit db7d7ec after the mends of six faults found after release 1.1:
       both levels SIGNOFF PASS in full, the partition also at its release bars; partition
       column at 60.5% and RC capacitance correlation open
     - 0.000 (worst +0.799 partition, +0.127 top, sign-off)
     - 0.000
     - +0.304 / +0.093 (partition), +0.279 / +0.090 (top)
     - 0
     - 0
     - 522,542 (partition), 827,789 (top)
     - *Function faults after release 1.1, and closing the top again*
   * - r23
     - both
     - release run of release 1.2 (commit a55d2ae) from a clean clone: both levels SIGNOFF
       PASS in full and at their release bars, hand-off of 89 files; the layout of run r22
       byte for byte; RC capacitance correlation and partition column open
     - 0.000 (worst +0.799 partition, +0.127 top, sign-off)
     - 0.000
     - +0.304 / +0.093 (partition), +0.279 / +0.090 (top)
     - 0
     - 0
     - 522,542 (partition), 827,789 (top)
     - *Release run of release 1.2*
   * - r24
     - partition
     - global routing, three trials for the column's area: area recovery in setup repair,
       synthesis aimed at area, placement without its own buffering (stopped at the clock
       tree); none adopted
     - +0.512 to +0.781 (+0.809 in r22)
     - 0.000
     - +0.100 fast
     - 0
     -
     - 513,889 to 519,279 (522,542 in r22)
     - *Partition column area against its utilization target*
   * - r25
     - top
     - final, working build: sorter sent list of one pick a cycle and unmatched SL3
       replacements sent at once; sign-off's groups but DRC, LVS, antennas, IR, mutants and
       equivalence
     - +0.089
     - 0.000
     - +0.245 / +0.089
     - 0
     - 0
     - 933,215
     - *Sorter sent list and unmatched SL3 replacements*
   * - r26
     - both
     - release run of release 1.3 (commit 9d5b134) from a clean clone: both levels SIGNOFF
       PASS in full and at their release bars, hand-off of 89 files; the layout of run r25
       byte for byte; RC capacitance correlation and partition column open
     - 0.000 (worst +0.799 partition, +0.089 top, sign-off)
     - 0.000
     - +0.304 / +0.093 (partition), +0.245 / +0.089 (top)
     - 0
     - 0
     - 522,542 (partition), 933,215 (top)
     - *Release run of release 1.3*
   * - r27
     - top
     - routing, working builds of the two-lane sent list: eleven trials of the clock build,
       placement and routing; the last routes clean and misses setup after routing and after
       its ECO; no sign-off
     - -1.567 after the ECO (-2.166 routed, +0.352 at global routing)
     - -193.4
     - +0.208 / +0.011
     - 0
     - 0, one antenna fault after the ECO
     - 1,023,929
     - *Sent list of both picks and the kept replace flag*
   * - r28
     - top
     - final, working builds of the two-lane sent list: estimates from the extraction rules,
       wires cut at 800 um, two ECO rounds; closed, no sign-off in this run
     - 0.000 (worst +0.050 after the second ECO round; -0.447 routed, +0.366 at global
       routing)
     - 0.000
     - +0.253 / +0.096
     - 0
     - 0
     - 1,015,197
     - *Top of the two-lane sent list: estimates, long wires and two ECO rounds*
   * - r29
     - both
     - release run of commit 3bfc87d from a clean clone: partition SIGNOFF PASS in full and
       at its release bars, top SIGNOFF PASS in full and at its release bars; the layout of run
       r28 byte for byte; the routed top's scan chain 5 does not trace, no hand-off, not released
     - 0.000 (worst +0.799 partition, +0.050 top, sign-off)
     - 0.000
     - +0.304 / +0.093 (partition), +0.251 / +0.096 (top)
     - 0
     - 0
     - 522,542 (partition), 1,015,197 (top)
     - *Release run of the two-lane sent list, not released*
   * - r30
     - top
     - final stage failed, working builds with the scan paths held during setup repair:
       three leave 64 to 128 router markers over the SL3 SRAM; with a strip free of cells
       under the SRAMs the top routes clean and all chains shift, but its ECO rounds leave
       2,125 markers (-0.445 ns after the first); not finished
     - -1.363 routed, sign-off's extraction (-0.145 at global routing)
     - -213.563 routed
     - +0.209 / +0.040 routed
     - 0
     - 0 routed
     - 1,020,263 routed
     - *Scan paths through the rebuilding repair*
   * - r31
     - top
     - working builds on run r30's layout: routed long nets lose 1.2 to 1.6 ns to the vias of
       detailed routing; a second cut of long wires at 500 um leaves 2,064 router markers,
       ECO rounds on run r30's route leave 16 to over 1,600; none finished, no flow change
     - -1.363 routed (run r30's layout); -0.174 at global routing with the 500 um cut
     - -213.563 routed (run r30's layout)
     - n/a
     - 0
     - 2,064 (500 um cut)
     - n/a
     - *Routed long nets of the top and the vias that the estimates miss*

Records
-------

* *First synthesis* (r01)
* *Partition placement* (r02)
* *Top placement* (r03a, r03b)
* *Partition routing and sign-off* (r04)
* *Top routing, first attempt* (r05)
* *Partition on its frozen outline, and the set-up results* (r06)
* *Top layout on the frozen partition* (r07)
* *Sign-off of both levels at RTL freeze* (r08)
* *Merged top GDS around sign-off's DRC markers* (r09)
* *Release bars and hand-off views* (r10)
* *Top views and the whole merged top* (r11)
* *Surviving mutants and the views' corners* (r12)
* *Top IR drop from the strap ends, flat port paths and bad inputs* (r13)
* *Epoch start without its constant bits, and both levels again* (r14a, r14)
* *Top clock tree without the late SL3 branch* (r15)
* *Per-layer values searched against extraction* (r16)
* *Surroundings of the nets, and a spacing rule on long nets* (r17)
* *The flow's routed timing at sign-off's RC corners* (r18)
* *Release run of release 1.0* (r19)
* *Top clock at its cause, spare cells and the top's placement* (r20)
* *Release run of release 1.1* (r21)
* *Function faults after release 1.1, and closing the top again* (r22)
* *Release run of release 1.2* (r23)
* *Partition column area against its utilization target* (r24)
* *Sorter sent list and unmatched SL3 replacements* (r25)
* *Release run of release 1.3* (r26)
* *Sent list of both picks and the kept replace flag* (r27)
* *Top of the two-lane sent list: estimates, long wires and two ECO rounds* (r28)
* *Release run of the two-lane sent list, not released* (r29)
* *Scan paths through the rebuilding repair* (r30)
* *Routed long nets of the top and the vias that the estimates miss* (r31)
