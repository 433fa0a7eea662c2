Epoch start without its constant bits, and both levels again (r14)
==================================================================

Run r13 found 20 flops a partition that held 0 after their first load: the four low bits
of the epoch start in the search context and the fitter, which the RTL built with four
zero bits. This run removes them, the one RTL change since freeze, rebuilds both levels
from the sources, and runs both sign-offs and every check of the project again on the new
layout. One fault came up on the way, in the top's clock tree, and was fixed in the flow.
The partition and the first top layout (r14a) built commit 6021997, and the top that
signed off commit fab1c65.

.. image:: pictures/r14_rugao_tpg_route.png
   :width: 600

.. image:: pictures/r14_tpg_partition_route.png
   :width: 350

The RTL change
--------------

The search context now carries the epoch start as its crossing index over 16, in four bits
(``ebase``), and the fitter's time-zero adder takes it shifted left by nine, which is the
same 32 E as before (*Rugao-TPG specification*, sections *Sizes and margins* and *RTL
changes after freeze*). No port, register or output changes. Before any layout ran, the
top-level testbench passed on the changed RTL (``signoff run signoff/rugao_tpg.toml --only
lock,design,bench``, 14 of 14 runs, ``hits_per_cycle`` 1.000 and ``latency_cycles`` 34 as
before).

=========================================  ==============  ==============
partition, synthesis                       r13             r14
=========================================  ==============  ==============
cells (sign-off's count)                   22,546          22,439
registers                                  3,745           3,725
=========================================  ==============  ==============

The placed partition netlist is proved equal to the RTL (``make part-equiv``), and the
synthesized top against its RTL (``make top-equiv``), both with a checked certificate.

Partition
---------

``make part-route part-gds part-views`` took 98 s on 8 threads. The whole sign-off
(``signoff run signoff/tpg_partition.toml --record -j 8``, 31 minutes) and then the release
bars (``--release -j 6``) passed::

    PASS  mutants      2 of 2 items passed, 568 s
            note: survivor 8 (all): rtl/tpg_partition.sv:242: stat_hit_accepted is never reset
            note: survivor 28 (all): rtl/triplet_search.sv:42: bit 4 of a constant inverted in ...
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=22439 ... cell_area_um2=4.5047e+05 ... power_mw=23.928 ...
             setup_slack_ns=0.92107 hold_slack_ns=0.087621 ...
    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================================  ======================  ======================
partition, sign-off                        r12                     r14
=========================================  ======================  ======================
setup, func, slow / fast                   +0.850 / +3.283 ns      +0.921 / +3.315 ns
hold, func, slow / fast                    +0.278 / +0.083 ns      +0.282 / +0.088 ns
setup, shift, slow / fast                  +17.995 / +19.125 ns    +18.127 / +19.157 ns
cell area, tree and repair in              452,098 um2             450,470 um2
power on the workload                      24.19 mW                23.93 mW
IR drop, worst net                         0.051%                  0.061% (0.735 mV)
line and branch coverage                   98.77% / 96.88%         98.77% / 96.88%
mutants, overall and control               93.3% / 100%            93.3% / 100%
=========================================  ======================  ======================

The mutant draw's survivors are the two of run r12 (8 and 28), answered there.

Set-up results on the routed partition (``make setup-results``)::

    nets routed over 50 um: 9486 (750 clock)
    within 10% of extraction, wire capacitance: 41.7%
    within 10% of extraction, with pin capacitance: 66.0%
    endpoints: the 200 worst by either reading, 204 compared, estimate less extraction
      difference: median +0.020 ns, largest -0.048 ns, limit 0.25 ns, 0 over
    RC CORRELATION FAIL

    stage      margin  period      from  compared  max all  p99 all   median
    place       0.500    6.0%     given      8742    2.063    0.930    0.026
    cts         0.050    0.6%     given      8742    0.566    0.237   -0.031
    groute      0.050    0.6%     given      8743    0.802    0.350    0.006
    STAGE MARGINS PASS

The capacitance half of the RC correlation still misses, as in run r06, for the reason
given there and in signoff/pending.

Top clock tree
--------------

The first top layout on the new partition views passed the flow's own timing, but the flat
clock check failed at the slow corner::

    clk    20374        34     3.295     4.004     0.708
    clock insertion slow: FAIL (skew 0.708 ns over 0.7)

The latest sink was the SL3 late-hold SRAM's clock pin, 0.10 ns behind its own capture
registers. The flow pads each late-hold SRAM's clock pin with buffers until it comes
nearest the mean of its capture registers at placement. For the SL3 SRAM eight pads gave
-0.041 ns and seven +0.042 ns, and the nearest either way was eight, behind the registers.
The flow now keeps the count nearest the registers without passing them, since a pin ahead
of its capture registers leaves more time to the SRAM read path, which binds, and more
margin to the SRAM's input hold, which is repaired at both corners. Both SRAMs now take
seven pads.

With the new rule the top was laid out again (``make top-route top-gds``, 4 minutes on 8
threads). Its flat clock check passes, but the spread that run r08 did not have stays::

    clock  flops SRAM pins  min (ns)  max (ns) skew (ns)
    clk    20374        34     3.288     3.944     0.656
    clk top        5476 sinks  min 3.288  mean 3.480  max 3.944 ns
    clk latest:    g_late_hold[1].u_late_hold.read_word[1]$_DFF_P_/CLK
    g_late_hold[1].u_late_hold.u_sram.u_macro/A_CLK    3.896     3.906       48      -0.009
    clock insertion slow: PASS

Tracing the latest sink's clock path shows why: the SL3 SRAM's capture gate hangs on a leaf
two ``sg13g2_buf_2`` stages below the one that feeds the SL1 gate (3.067 ns at its clock
input against 2.617 ns), and the four levels of tree behind each gate add 0.75 ns. The
builder sees the gate as one sink and does not count the tree behind it. The same late
branch clocks the SL3 look-up registers, which start the top's worst setup path, into the
sorter. A fix would move such a gate up its tree until its registers meet the top's mean;
it was not made, because the kit's whole DRC deck on a new top layout takes 4.5 hours and
could not finish in this session. Typ and fast skew are 0.390 and 0.238 ns; the largest
SRAM offset is 0.255 ns (a partition SRAM, its pin ahead of its registers), and 0.124 ns at
the top.

Top sign-off
------------

``signoff run signoff/rugao_tpg.toml --record -j 8`` took 149 minutes, most of it in the
DRC deck's extra rules, and passed; the release bars (``--release -j 8``, 24 minutes, without
the extra rules) then passed with 31 checks, the record among them. From the whole run::

    PASS  mutants      2 of 2 items passed, 1500 s
            note: survivor 18 (all): rtl/synchronizer.sv:13: u_register_file.u_req_sync.stage1 is never reset
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 46 points of power.sources; VSS at the 47 points of power.sources
    figures: ... synth_cells=37407 ... cell_area_um2=7.5754e+05 ... power_mw=116.77 ...
             setup_slack_ns=0.17783 hold_slack_ns=0.082187 ...
    SIGNOFF PASS rugao_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================================  ==================  ==================
top, sign-off                              r13                 r14
=========================================  ==================  ==================
setup, func, slow / fast                   +0.354 / +2.898 ns  +0.178 / +2.818 ns
hold, func, slow / fast                    +0.292 / +0.079 ns  +0.209 / +0.082 ns
setup, shift, slow / fast                  +12.866 / +17.146   +13.450 / +17.365 ns
cell area                                  754,740 um2         757,541 um2
power on the workload                      117.8 mW            116.8 mW
IR drop, VDD / VSS                         7.77 / 7.63 mV      7.91 / 7.76 mV (0.659%)
line and branch coverage                   99.05% / 97.06%     99.05% / 97.06%
mutants, overall and control               96.7% / 100%        96.7% / 100%
=========================================  ==================  ==================

The top's synthesis gave 37,407 cells against 37,370: its RTL is unchanged, and the
partitions' new timing views move its repair. The survivor is run r12's mutant 18,
answered there. With the partition's 0.061% the two levels drop 0.72% of the supply.

The project's checks on the new layout
--------------------------------------

=====================================  ================================================
check                                  result
=====================================  ================================================
flat timing, func slow                 setup +0.176, hold +0.208 ns; inputs +3.220, outputs +0.963 ns
flat timing, func fast                 setup +3.726, hold +0.082 ns
flat timing, shift slow / fast         setup +16.042 / +18.211, hold +0.208 / +0.082 ns
clock insertion (slow, typ, fast)      skew 0.656, 0.390, 0.238 ns; insertion 3.944 ns at most
scan shift, routed top                 8 chains of 2,555 to 2,557 flops, each clean
four-state start                       no control output unknown after reset
views by corner                        closest corners 0.409 ns (partition), 0.272 ns (top)
power feed table                       46 VDD and 47 VSS points, as in the layout
equivalence                            placed partition and synthesized top: equivalent
DRC windows of the merged top          3,822 markers in 19 windows, none away from the edges
strict antennas of the merged top      0 markers (42 minutes)
utilization after routing              column 51.9%, bands 47.0 to 51.0%
landing test on a clean clone          passed in 16.5 minutes (before this record)
=====================================  ================================================

At the smallest load and slew the top's views now give ``seg_valid`` 4.40, 2.78 and
1.86 ns after ``clk`` (5.07, 3.22 and 2.16 in run r11), and ``hit0_valid`` a hold of
2.74, 1.75 and 1.18 ns.

Bad inputs, and the whole merged DRC
------------------------------------

``make checks-bad`` ran again on this layout (52 minutes) and ended with "checks-bad: every
check rejected its bad input", the clock check now at "skew 0.656 ns over 0.2". The kit's whole DRC deck on
the merged top, every table but density and all extra rules (``make drc-merged``, 3
threads beside the other runs, 4 hours 38 minutes), passed on this layout::

    drc_merged: 0 markers in the design, 768 inside the kit's macros
    drc_merged:   kit macro RM_IHPSG13_1P_256x48_c2_bm_bist: metal1_pin_Offgrid 768
    drc_merged: PASS

The 768 off-grid Metal1 pin shapes are those of runs r11 and r12, inside the kit's own SRAM
layout.
