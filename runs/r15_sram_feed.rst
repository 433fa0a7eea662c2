Top clock tree without the late SL3 branch (r15)
================================================

Run r14 left one weakness in the top's clock tree: the SL3 late-hold SRAM's capture
registers were the latest ``clk`` sinks of the design, 0.45 ns behind the top's mean, which
put the flat skew at 0.656 ns against 0.7 and started the top's worst setup path. This run
finds the cause, mends it in the flow, lays the top out again on the unchanged partition,
and runs the top's sign-off and every check of the project that reads the top's layout.
The RTL and the partition are those of run r14. The run built commit 2cd6346.

.. image:: pictures/r15_rugao_tpg_route.png
   :width: 600

The cause
---------

Run r14 put the fault on the tree builder, which takes a clock gate for one sink and does
not count the tree behind it. Timing the SL3 capture gate's clock input after each step of
the top's clock script, at placement, showed otherwise::

    step                              SL3 gate clock input  its 48 registers  top mean
    after the builder                 2.716 ns              3.487 ns          3.468 ns
    after the SRAMs' clock feeds      3.003 ns              3.830 ns
    after balancing (3 pads at root)  3.297 ns              4.111 ns          3.753 ns

The builder had left the registers 0.019 ns from the top's mean. The SRAM's clock feed
then made them late: the feed is the net above the capture gate, and the chain of pad
buffers that levels the SRAM with its capture registers stood wholly beside the SRAM's pin,
so the gate's own clock net took a long branch across the north band to the first pad.
That wire made the gate's input 0.29 ns later (0.08 ns for the SL1 gate, whose SRAM stands
nearer its driver).

The fix
-------

The chain's first pad buffer now stands beside the feed's driver, the others beside the
SRAM as before, so the gate's net takes one short branch and the long wire hangs on the
first pad (``flow/rugao_tpg/clock.tcl``, section *SRAM leaves*). The pad counts then came
out at 2 (SL1) and 4 (SL3), from 7 and 7, and after the same step the SL3 gate's input
stayed at 2.725 ns. A first try moved late gates up the tree after the builder; it found no
gate to move, since the builder had balanced them, and was dropped.

The top balanced its registers to a partition latency of 1.70 ns, the figure of run r08;
the partition of run r14 gives 1.607 ns at sign-off and 1.594 ns in its flow, so the top's
setting is now 1.60 ns (``flow/rugao_tpg/setup.tcl``).

``make top-route top-gds`` took 2 minutes 15 seconds on 8 threads. The flow's own report
of the routed top: setup +0.710 ns (slow) and +2.909 ns (fast), hold +0.217 ns (slow) and
+0.062 ns (fast), no router, antenna or wiring fault, SRAM offsets 0.107 and 0.095 ns.

Flat clock insertion
--------------------

``make clock-insertion`` on the sign-off extraction::

    clock  flops SRAM pins  min (ns)  max (ns) skew (ns)
    clk    20374        34     3.185     3.655     0.470
    clk top        5476 sinks  min 3.202  mean 3.388  max 3.544 ns
    clk latest:    u_part0/u_hit_store.addr_a_q[10]$_DFF_P_/CLK

=============  ========================  ========================
corner         r14 min / max, skew (ns)  r15 min / max, skew (ns)
=============  ========================  ========================
slow           3.288 / 3.944, 0.656      3.185 / 3.655, 0.470
typ            2.028 / 2.418, 0.390      1.964 / 2.259, 0.295
fast           1.337 / 1.575, 0.238      1.286 / 1.495, 0.209
=============  ========================  ========================

The latest sink is now inside a partition: the partition's own tree spreads its flops over
0.43 ns at the slow corner. The late-hold SRAM pins sit 0.092 and 0.089 ns ahead of their
capture registers at the slow corner (0.124 ns at most in run r14); the largest SRAM offset
is still 0.255 ns, a partition SRAM's pin ahead of its registers, as in run r14.

Top sign-off
------------

The machine was replaced before this record, so both levels were rebuilt from the sources
(``make part-route part-gds part-views``, then ``make top-route top-gds``). The partition
came out as in run r14 to the last digit of its flow report (setup +0.927 ns, hold
+0.283 / +0.081 ns, 1.594 ns mean latency) and of its sign-off, which was run again in full
(``signoff run signoff/tpg_partition.toml -j 4``, not recorded) because the top's LVS looks
for it::

    figures: ... synth_cells=22439 ... power_mw=23.928 ... setup_slack_ns=0.92107 hold_slack_ns=0.087621 ...
    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

A first top run, started beside the partition's, gave ERROR at LVS ("nothing shows that
this macro is clean ... sign that off first") and was stopped there. Started again after it,
``signoff run signoff/rugao_tpg.toml --record -j 8`` took 78 minutes and passed, and the
release bars (``--release -j 8``, 14 minutes, in an output folder of its own) passed too::

    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 46 points of power.sources; VSS at the 47 points of power.sources
    figures: ... synth_cells=37407 ... cell_area_um2=7.5123e+05 ... power_mw=116.71 ...
             setup_slack_ns=0.39438 hold_slack_ns=0.064347 ...
    SIGNOFF PASS rugao_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS rugao_tpg: 31 passed; not applicable: frozen, rebuilt, faults    (release)

=========================================  ==================  ==================
top, sign-off                              r14                 r15
=========================================  ==================  ==================
setup, func, slow / fast                   +0.178 / +2.818 ns  +0.394 / +3.014 ns
hold, func, slow / fast                    +0.209 / +0.082 ns  +0.217 / +0.064 ns
setup, shift, slow / fast                  +13.450 / +17.365   +13.562 / +17.484 ns
worst setup path, func, slow               SL3 look-up to      look-up slot to
                                           sorter              sorter
port skew, ``clk``, slow                   0.143 ns            0.141 ns
cell area                                  757,541 um2         751,229 um2
power on the workload                      116.8 mW            116.7 mW
IR drop, VDD / VSS                         7.91 / 7.76 mV      7.82 / 7.68 mV (0.651%)
line and branch coverage                   99.05% / 97.06%     99.05% / 97.06%
mutants, overall and control               96.7% / 100%        96.7% / 100%
=========================================  ==================  ==================

Setup at the slow corner gained 0.216 ns, since the SL3 late-hold registers are no longer
clocked late; the worst path now runs from the correlator's look-up slot
(``u_correlator.lookup_slot[5]``) to the sorter. Hold at the fast corner is 0.018 ns
smaller. Its worst path is a scan path, from the correlator's arrival register
``u_correlator.g_arrival[0].word[53]`` to the scan input of an SL1 late-hold capture
register (``read_word[46]``), and holds +0.064 ns. The surviving mutant is run r12's
mutant 18, answered there. With the partition's 0.061% the two levels drop 0.71% of the
supply.

The project's checks on the new layout
--------------------------------------

=====================================  ================================================
check                                  result
=====================================  ================================================
flat timing, func slow                 setup +0.394, hold +0.216 ns; inputs +3.175, outputs +1.482 ns
flat timing, func fast                 setup +3.725, hold +0.064 ns; outputs hold +0.012 ns
flat timing, shift slow / fast         setup +16.150 / +18.256, hold +0.216 / +0.064 ns
clock insertion (slow, typ, fast)      skew 0.470, 0.295, 0.209 ns; insertion 3.655 ns at most
scan shift, routed top                 8 chains of 2,555 to 2,557 flops, each clean
four-state start                       no control output unknown after reset
views by corner                        closest corners 0.409 ns (partition), 0.271 ns (top)
power feed table                       46 VDD and 47 VSS points, as in the layout
equivalence                            synthesized top: equivalent (unchanged since run r14)
DRC windows of the merged top          3,305 markers in 16 windows, none away from the edges
strict antennas of the merged top      0 markers
set-up results, partition              stage margins pass; RC: 200 worst endpoints within 0.048 ns,
                                       net capacitance 41.7% within 10% (open, as in run r14)
landing test on a clean clone          passed in 15 minutes on 3 threads (before this record)
=====================================  ================================================

Flat timing agrees with the top's sign-off at the slow corner (+0.394 ns both). At the
smallest load and slew the top's views now give ``seg_valid`` 4.32, 2.75 and 1.85 ns after
``clk`` (4.40, 2.78 and 1.86 in run r14), and ``hit0_valid`` a hold of 2.62, 1.68 and
1.14 ns.

Bad inputs, and the whole merged DRC
------------------------------------

Each of the project's checks ran once more on its bad input against this layout, step by
step as ``make checks-bad`` runs them, and each rejected it: scan shift ("481 of 939 bits
wrong"), four-state start, stage margins, power feed table, views by corner, both
equivalence proofs, flat timing ("flat timing func slow: FAIL"), clock insertion ("skew
0.470 ns over 0.2"), strict antennas ("FAIL 7 antenna markers"), DRC windows ("M2.d near
(3833.000, 46.000)") and the merged DRC's metal table ("rugao_tpg: M2.a 1").

The kit's whole DRC deck on the merged top, every table but density and all extra rules
(``make drc-merged``, 3 threads beside the sign-off runs, 2 hours 27 minutes), passed on
this layout::

    drc_merged: 0 markers in the design, 768 inside the kit's macros
    drc_merged:   kit macro RM_IHPSG13_1P_256x48_c2_bm_bist: metal1_pin_Offgrid 768
    drc_merged: PASS

The 768 off-grid Metal1 pin shapes are those of runs r11 to r14, inside the kit's own SRAM
layout.
