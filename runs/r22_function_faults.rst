Function faults after release 1.1, and closing the top again (r22)
==================================================================

Run r22 collects the working runs behind the RTL changes after release 1.1: six faults found
at the ports of both levels against the requirements and the specification, each with a
testbench case that fails on release 1.1 (commit 2f934c3) and passes after its mend, and the
layout runs that the changed RTL needed. The runs were made in working builds, four or eight
threads each, from the commits named below; the release run r23 rebuilt everything from one
commit.

The failing cases
-----------------

The cases are written by the reference model (``make cases``) and played by the locked
top-level testbench. Each mend changed the specification's rule, the model and the RTL
together (*Rugao-TPG specification*, section RTL changes after freeze).

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - release 1.1's RTL
     - cause and mend
   * - an inclined four-hit track fitted with a wrong time zero and beta
     - ``fit``
     - ``BENCH FAIL ... cycle 565: expected valid 1 ... seen valid 0``
     - each lane kept only the laterality with the smallest slope, so the fitter never saw
       the pair that agrees; lanes now offer two lateralities and the fitter joins the
       type A and type B options whose sides agree in layers 1 and 2 and whose time zeros
       lie closest
   * - a four-hit track completed in layer 0 or 3 left as a triplet
     - ``fit``
     - as above
     - a hit in an outer layer formed one triplet type only; it now forms the other type from
       its own triplet's cells in layers 1 and 2 and the first eligible outer cell beside
       them
   * - the SL3 part of a pair lost when the SL1 part is replaced, and an SL3 part's
       replacement sent beside its pair
     - ``replace`` (first written as ``pair_replace``)
     - ``BENCH FAIL ... cycle 526: expected valid 1 first 1 data c3880628e0600200, seen
       valid 0``
     - the sorter removed a whole pair, found by its SL1 identifier only; a replacement of
       either part now takes that part's place in the pair, held or sent within nine
       crossings, and a sent pair is sent again with replace set
   * - a released single completed with a look-up's address after a ``hit_bc0`` out of step
     - ``bc0_step``
     - ``BENCH FAIL ... cycle 540: expected ... 438ee5a8e0600200, seen ... 438ee8a960600200``
       (bin 3 sent as bin 5)
     - the late hold chose its read address and write-list slot by the counter's phase; a
       release now carries its own address and slot
   * - ``seg_data`` kept its segment when ``rst_n`` fell
     - ``core_reset`` (first written as ``reset_output``)
     - ``BENCH FAIL ... cycle 1003: ... seg_data not zero, in core reset``
     - the output data register had no reset; it now takes the core reset
   * - a timer warning accepted for tied partition scan inputs
     - (flow)
     - a full flow of release 1.1's sources with the acceptance taken out ran to the top's
       final stage without the warning in any stage log
     - the acceptance and the list it used are removed

The sign-off design check allows a bench twelve runs, and the four new cases made fourteen,
so ``pair_replace`` went into ``replace`` and ``reset_output`` into ``core_reset``, each with
its goals. With the fit, every case's candidates change, so every case fails on release 1.1's
RTL; with only the ``seg_data`` reset taken out of today's RTL, ``core_reset`` fails at cycle
1303, the cycle in which ``rst_n`` falls on a loaded segment.

The acceptance study of the reference model (``python3 -m model.acceptance``) puts 0.906 of
in-time four-hit tracks at 0.3 to 0.6 half-cell per layer right (0.926 completed in layer 1 or
2, 0.885 in layer 0 or 3), against 0.262 and none before. In the ``fit`` case 45 of 48 such
tracks are right; the three others lose their quadruplet to the arbiter, which suppresses it
where a triplet of another time zero still holds its group (listed as a weakness).

Bench figures, before and after: hits per cycle 1.000 and 1.000, latency 34 and 33 cycles.

The partition with the joint fit
--------------------------------

The fit keeps its pipeline edges. Its lanes carry a second laterality and the search a second
triplet type, so the partition grew (``make part-synth``, size check):

======================  ===============  ====================
figure                  r21              r22 (commit 6325848)
======================  ===============  ====================
cells after synthesis   22,439           27,137
placed cells (final)    27,288           33,232
setup, slow (ns)        +0.847           +0.799
hold, fast (ns)         +0.071           +0.093
column utilization      52.3%            60.5%
band utilization        49.5 to 53.3%    50.4 to 53.8%
clock latency, slow     1.630 ns mean    1.514 ns mean (1.332 to 1.672)
======================  ===============  ====================

The partition's full sign-off on this layout passed every check but two: the design check
(fourteen bench runs) and the record check (the figures had moved). The first was mended by
the folding above, the second by renewing ``runs/signoff.csv`` before run r23.

The top with the pair replacement
---------------------------------

The first RTL of the pair replacement met every case, but the top missed setup by 1.935 ns at
placement (release 1.1: +0.666 ns), on about 200 sorter entry fields: a compare of a
replacement's identifier with one entry's stored identifier decided another entry's write in
the same cycle, and the write selects fanned out to every bit of an entry. The sorter now
compares a replacement with every entry a cycle ahead, in the input stage, and registers the
matches; the late hold registers its look-up and write flag tests in phase 1. On the old
partition the top then placed with +0.878 ns and routed with +0.076 ns.

With the new partition the top placed with +0.369 ns but routed with -0.132 ns. The
failing-path report (the router's own, by register) split the misses:

=====================================  =======  =====  ======  =====  =====
end                                    slack    skew   logic   buf.   wire
=====================================  =======  =====  ======  =====  =====
sorter entry clock-gate enable         -0.132   -1.33  3.94    1.70   0.63
sorter ``search_match``                -0.046   -0.23  2.18    3.87   1.10
``seg_data``                           -0.029   -0.26  4.72    0.21   1.96
sorter entry field                     -0.008   -0.34  4.04    1.54   1.30
=====================================  =======  =====  ======  =====  =====

(ns; the logic is 23 to 30 gates, and the paths run 2.7 to 4.8 mm for 0.2 to 1.6 mm between
their ends, between the sorter and the correlator and back.) The entries' clock gates took
their enables from the port selects, against a gate clock 1.25 to 1.33 ns ahead of the
flops'. They now open on the registered free state or a part replacement, so a free entry
loads zero at every edge (commit 0931a78; no output changes). The next routed top missed by
0.326 ns on the entry fields and ``search_match``, with the same split of logic, buffers and
wire.

Three top runs followed from the same partition and synthesis, four threads each:

=====================================  =========  ======  =======  =======  ========
setting                                placement  tree    groute   ECO      final
=====================================  =========  ======  =======  =======  ========
as committed (0931a78)                 +0.588     +0.088  -2.566   -1.138   -0.326
repair rebuilds logic, swaps pins      +0.870     +0.060  +0.590   -0.452   +0.055
the same at the higher repair effort   -0.924     +0.286  +0.625   -0.082   +0.127
placement density 0.50                 +0.764     +0.338  stopped  -        -
=====================================  =========  ======  =======  =======  ========

(ns, worst setup slack at the slow corner; at density 0.50 global routing stopped with an
error, GRT-0116.) The top's setup repair therefore rebuilds logic
and swaps pins at the higher effort (``flow/rugao_tpg/setup.tcl``, commit db7d7ec); the
partition keeps its logic as synthesized. A rebuild of the working build from that commit
gave the same figures, final +0.127 ns setup and +0.090 ns hold at the fast corner, with no
router, antenna or wiring fault.

Sign-off of the working build
-----------------------------

The working build of commit db7d7ec was signed off level by level, the partition first,
with ``--record`` so that ``runs/signoff.csv`` holds this layout's figures, and then the
partition's and the top's release bars (both SIGNOFF PASS), the project's checks and their bad inputs were run
on it. No release run from a clean checkout was made.

.. image:: pictures/r22_tpg_partition_route.png
   :width: 350

.. image:: pictures/r22_rugao_tpg_route.png
   :width: 600

Lines from the sign-off reports::

    SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS rugao_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS rugao_tpg: 31 passed; not applicable: frozen, rebuilt, faults   (--release)
    setup/func/slow_1p08V_125C 0.12705 ns (at least 0), u_sorter.search_pair[0]$_DFF_P_/Q to u_sorter...
    hold/func/fast_1p32V_m40C 0.090275 ns (at least 0), spare_registers_1_flop1/Q to u_register_file...
    cells  38680 cells (at most 39000), buffers and ties aside; 26000 planned
    drop/VDD 1.0869 % (at most 1.5), 13 mV at _54658_ (2892.46, 1190.25)

.. list-table:: Release 1.1 (run r21) against the working build (run r22), sign-off
   :header-rows: 1

   * - figure
     - r21
     - r22
   * - setup, func, slow / typ / fast, partition (ns)
     - +0.847 / +2.947 / +3.328
     - +0.799 / +2.669 / +3.162
   * - hold, func, slow / typ / fast, partition (ns)
     - +0.213 / +0.126 / +0.071
     - +0.304 / +0.172 / +0.093
   * - setup, func, slow / typ / fast, top (ns)
     - +0.102 / +2.576 / +3.049
     - +0.127 / +3.278 / +3.703
   * - hold, func, slow / typ / fast, top (ns)
     - +0.274 / +0.167 / +0.093
     - +0.279 / +0.170 / +0.090
   * - shift setup, slow, partition / top (ns)
     - +18.088 / +12.958
     - +17.644 / +11.784
   * - cells after synthesis, partition / top
     - 22,439 / 37,449
     - 27,137 / 40,128 (38,680 logic cells)
   * - cell area, partition / top (um2)
     - 455,075 / 778,222
     - 522,542 / 827,789
   * - power on the workload, partition / top (mW)
     - 24.37 / 120.9
     - 25.64 / 133.7
   * - IR drop, partition / top, worse net
     - 0.073% / 0.742%
     - 0.099% / 1.087%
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
   * - partition utilization, column / bands
     - 52.3% / 49.5 to 53.3%
     - 60.5% / 50.4 to 53.8%
   * - scan chains, partition / top (flops)
     - 938 to 939 / 2,577 to 2,579
     - 1,001 to 1,002 / 2,738 to 2,740
   * - spare islands, partition / top
     - 14 (0.74%) / 32 (0.98%)
     - 17 (0.78%) / 36 (1.04%)
   * - RC correlation, nets within 10% / endpoint slack
     - 42.0% of 9,461 / 0.034 ns
     - 42.3% of 10,829 / 0.026 ns
   * - mutants, partition / top (all, control)
     - 93.3%, 100% / 96.7%, 100%
     - 96.7%, 100% / 96.7%, 100%
   * - coverage, lines and branches, partition / top
     - 98.77%, 96.88% / 99.05%, 97.06%
     - 98.9%, 97.2% / 99.1%, 97.3%

The project's checks on this build: routed slack (0.000 ns against sign-off at every level,
corner and check over the 200 worst endpoints), flat timing (func slow +0.127 / +0.279 ns,
func fast +3.703 / +0.090 ns; ports +2.743 ns in and +1.076 ns out), clock insertion, scan
shift of both levels and of the routed top, four-state start of both levels, stage margins,
power sources, views by corner (closest 0.375 and 0.260 ns) and the top's equivalence proof
(EQUIVALENT) pass; the RC correlation fails as listed. Every bad input of ``make
checks-bad`` made its check fail, but the partition's equivalence proof on its bad netlist
(one AND2 made an OR2) ended undecided at 1,628 s of its budget rather than with a
difference, so that bad input was not seen to be caught.

What stays open from these runs
-------------------------------

* The top's setup margin remains small (+0.127 ns), on the sorter's entry writes, which run
  between the sorter and the correlator and back within one cycle.
* The sorter's cycle-ahead search rests on bounds that the testbench cannot enforce: a
  replacement comes at least three cycles after its first candidate, an identifier does not
  recur within a replacement's reach, and a word handed over from write-list slot 7 or older
  is no longer replaced. A change of the arbiter's hold or life counts would break them.
* The arbiter suppresses a right quadruplet where a triplet of another time zero still holds
  its group (3 of the 48 sample tracks of ``fit`` were placed to avoid it).
* Triplet overflows in the workload rose from 663 to 1,046, since outer hits now form both
  types; three eligible type A triplets can still crowd out the type B.
* The partition's logic column holds 60.5% on the locked outline against 52%
  (signoff/pending); the floorplan check reports it as open.
* The bad netlist of the partition's equivalence proof is no longer caught within the proof's
  budget (undecided, see above).
* The top's IR drop rose to 1.087% with 10% more power (133.7 mW), within 1.5%.
