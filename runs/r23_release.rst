Release run of release 1.2 (r23)
================================

Run r23 rebuilt both levels of commit a55d2ae, the release commit of release 1.2
(*Rugao-TPG releases*, section Release 1.2, tag ``sg13g2-r1.2``), from a clean clone whose
``build`` folder was an empty folder of its own, and ran ``make signoff``, ``make handoff``
and ``make checks-bad`` there with ``FLOW_THREADS=8``. Nothing else ran on that clone until
these had ended; the pictures below were drawn from it afterwards.

.. image:: pictures/r23_rugao_tpg_route.png
   :width: 600

.. image:: pictures/r23_tpg_partition_route.png
   :width: 350

``make signoff`` took 2 hours 5 minutes 46 seconds (7,546 s) and ``make handoff`` 41 s. The
longest single checks were the kit's DRC decks, 818 s on the partition and 4,856 s on the
top in the whole runs (361 s and 874 s at the release bars).

``make signoff`` exits with an error, and the RC correlation is its only failure::

    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL 42.3% of the nets within 10%, below 90%
    RC CORRELATION FAIL
    STAGE MARGINS PASS
    POWER SOURCES PASS
    SIGNOFF PASS rugao_tpg: 31 passed; not applicable: frozen, rebuilt, faults
    ROUTED SLACK PASS
    flat timing: PASS
    clock insertion: PASS
    SCAN SHIFT PASS        (placed partition, placed top, routed top)
    FOUR STATE PASS        (both levels)
    VIEW CORNERS PASS
    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rugao_tpg: 31 passed; not applicable: frozen, rebuilt, faults
    make signoff: failed: setup-results

The top's equivalence proof of the synthesized top with its RTL passed. ``make handoff``
wrote 89 files (491 MB) under ``build/handoff``; its ``SOURCE`` file reads ``commit
a55d2ae5862f6defebe81377ec2f375638b9286a``, ``working tree clean``, and ``sha256sum -c
MANIFEST.sha256`` passes on all 89.

Layout
------

Both levels' final DEF, GDS and netlists and the partition's LEF and slow Liberty view are
byte for byte those of the working build of run r22 (commit db7d7ec), on which
runs/signoff.csv was renewed, and the SPEF files differ in their date line alone. Every
figure of both sign-off reports equals run r22's but the simulator's run time. The record check passed with 18 of 18 figures.

Sign-off figures
----------------

===================================  ======================  ======================
figure                               ``tpg_partition``       ``rugao_tpg``
===================================  ======================  ======================
setup, func, slow / typ / fast       +0.799 / +2.669 /       +0.127 / +2.440 /
                                     +3.162 ns               +2.901 ns
hold, func, slow / typ / fast        +0.304 / +0.172 /       +0.279 / +0.170 /
                                     +0.093 ns               +0.090 ns
setup, shift, slow / fast            +17.644 / +19.004 ns    +11.784 / +16.905 ns
TNS, every mode and corner           0                       0
power on the workload, typ           25.64 mW                133.7 mW
IR drop VDD / VSS (limit 1.5%)       0.049% / 0.099%         1.087% / 1.058%
cells after synthesis                27,137                  40,128
logic cells (ceiling)                26,152 (48,000)         38,680 (39,000)
cells placed, cell area              33,232, 522,542 um2     53,417, 827,789 um2
wire length                          1,865,699 um            5,094,859 um
die area (locked goal)               1,503,107 um2           8,752,165 um2
DRC markers, antenna nets, LVS       0, 0, clean             0, 0, clean
lines / branches covered             98.90% / 97.21%         99.12% / 97.25%
mutants caught, all / control        96.7% / 100%            96.7% / 100%
hits per cycle, latency              1.000, 33 cycles        1.000, 33 cycles
===================================  ======================  ======================

Lines from the reports::

    setup/func/slow_1p08V_125C 0.12705 ns (at least 0), u_sorter.search_pair[0]$_DFF_P_/Q to u_sorter.g_entry[2].second_stored[25]$_DFF_P_/D
    setup/func/slow_1p08V_125C 0.79888 ns (at least 0), u_hit_store.g_sram[2].u_sram.u_macro/B_DOUT[21] to u_hit_store.g_capture[2].word_b[21]$_DFF_P_/D
    cells 38680 cells (at most 39000), buffers and ties aside; 26000 planned
    drop/VDD 1.0869 % (at most 1.5), 13 mV at _54658_ (2892.46, 1190.25)
    top/rugao_tpg compared 200193 instances, 53224 nets and 309 ports

The project's checks
--------------------

Flat timing through both levels, register to register (``make flat-timing``)::

    mode   corner  setup WNS  hold WNS  TNS
    func   slow     +0.127     +0.279    0
    func   fast     +3.703     +0.090    0
    shift  slow    +16.071     +0.279    0
    shift  fast    +18.202     +0.090    0

Port paths at func, slow: +2.743 ns from the inputs and +1.076 ns to the outputs; output
hold at func, fast +0.138 ns.

* Clock insertion (``make clock-insertion``): ``clk`` 3.163 to 3.622 ns at the slow corner,
  skew 0.459 ns (limits 5.1 and 0.7 ns); the partitions' means 3.320 to 3.359 ns and the
  top's 3.440 ns; SRAM offsets at most 0.178 ns in the partitions and 0.091 ns at the top
  (limit 0.3 ns).
* Set-up results (``make setup-results``): stage margins 0.50, 0.05, 0.40 and 0.10 ns at
  placement, clock tree, global route and the ECO, STAGE MARGINS PASS (largest judged loss
  0.046 ns, at the clock tree); RC correlation 42.3% of 10,829 nets within 10% (limit 90%,
  listed in signoff/pending), the slack of the 200 worst endpoints within 0.026 ns (limit
  0.25 ns).
* Scan shift on the placed partition, the placed top and the routed top: every chain shifts
  clean, 4 partition chains of 1,001 to 1,002 flops and 8 top chains of 2,738 to 2,740.
* Four-state start of both levels: no control output unknown after reset.
* Timing views by corner: 300 arcs of the partition and 432 in each of the top's two modes
  in order, the closest corners 0.375 and 0.260 ns apart.
* Routed slack against sign-off (``make routed-slack``): 0.000 ns at the worst endpoint and
  over the 200 worst, both levels, both corners, setup and hold.
* The top's power feed table: 46 VDD and 47 VSS points at the ends of the routed straps,
  as committed (POWER SOURCES PASS).

``make checks-bad`` ran in the same clone after ``make handoff`` (1,855 s) and ended with
``checks-bad: every check rejected its bad input``: the twelve bad inputs of scan shift, the
scan chain tables, the four-state start, flat timing, clock insertion, stage margins, the
power feed, views by corner, both equivalence proofs, routed slack and the spare cells each
failed their check. The top's equivalence proof found its bad copy different. The
partition's proof left its bad copy (the first AND gate made an OR gate) undecided after
1,642 s, which the release commit's rule counts as rejected; the rule that also demands a
found difference on a NAND copy came after the release commit (run r24).

Depth of the top's tree from the ``clk`` pin on the final layout (``make clock-levels``, run
in the clone after the steps above)::

    group          sinks  depth (mean)   drawn  pads  gates  branch  repeater  delay  leaf
    registers      5,810  17-33 (19.6)   7.58   6.94  0.86   2.05    0.30      0.19   1.66
    partition pins 4      12-17 (14.5)
    SRAM pins      2      20

Before and after
----------------

The table of release 1.1 against release 1.2 is in *Rugao-TPG releases*, section Release
1.2. In short: 27,137 and 40,128 cells after synthesis against 22,439 and 37,449; the
partition's column at 60.5% against 52.3%; the top's setup slack +0.127 ns against
+0.102 ns; power 25.64 and 133.7 mW against 24.37 and 120.9 mW; top IR drop 1.087% against
0.742%; RC correlation 42.3% against 42.0%; hits per cycle 1.000 and latency 33 against 34
cycles.

What failed or was not checked
------------------------------

* ``make signoff`` exits with an error on the RC correlation alone, the listed miss (42.3%
  against 90%).
* The partition's column utilization (60.5% against 52% within 6 points) is a listed miss
  that the floorplan check reports as open; ``make signoff`` does not run that check, which
  the landing test runs on the placed partition.
* The top's setup slack is +0.127 ns.
* Only scan shift is checked; no test patterns are made. Power leaves out glitches.
