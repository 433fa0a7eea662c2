Release run of release 1.1 (r21)
================================

Run r21 rebuilt both levels of commit 2f934c3, the release commit of release 1.1
(*Rugao-TPG releases*, section Release 1.1, tag ``sg13g2-r1.1``), from a clean clone whose
``build`` folder was an empty folder of its own, and ran ``make signoff``, ``make handoff``
and ``make checks-bad`` there with ``FLOW_THREADS=8``. The run built commit 2f934c3. Nothing
else ran on that clone.

.. image:: pictures/r21_rugao_tpg_route.png
   :width: 600

.. image:: pictures/r21_tpg_partition_route.png
   :width: 350

``make signoff`` took 2 hours 31 minutes 53 seconds (9,113 s) and ``make handoff`` 17 s;
``make checks-bad`` followed in the same clone. The longest single checks were the kit's
extra DRC rules, 870 s on the partition and 6,168 s on the top in the whole runs (the
release bars leave them out above 10,000 cells: 392 s and 1,149 s). The top's DRC took half
an hour longer than in run r19 on its larger wiring.

``make signoff`` exits 1, and the RC correlation is its only failure::

    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL 42.0% of the nets within 10%, below 90%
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

The top's equivalence proof ended with ``Verdict: EQUIVALENT (exit 0)``. ``make handoff``
wrote 89 files (437 MB) under ``build/handoff``, among them ``tpg_partition.scan_chains.rpt``,
``rugao_tpg.scan_chains.rpt``, ``tpg_partition.spares.rpt`` and ``rugao_tpg.spares.rpt``; its
``SOURCE`` file reads ``commit 2f934c3167d9e4aff3063249001ffaae7525348a``, ``working tree
clean``, and ``sha256sum -c MANIFEST.sha256`` passes on all 89.

Layout
------

Both final DEF files are byte for byte those of the working build of commit c28eefb, on
which runs/signoff.csv was renewed (run r20), and the figures below agree with it.

Sign-off figures
----------------

===================================  ======================  ======================
figure                               ``tpg_partition``       ``rugao_tpg``
===================================  ======================  ======================
setup, func, slow / fast             +0.847 / +3.328 ns      +0.102 / +3.049 ns
hold, func, slow / fast              +0.213 / +0.071 ns      +0.274 / +0.093 ns
setup, shift, slow / fast            +18.088 / +19.170 ns    +12.958 / +17.296 ns
hold, shift, slow / fast             +0.213 / +0.071 ns      +0.274 / +0.093 ns
TNS, every mode and corner           0                       0
power on the workload, typ           24.37 mW                120.9 mW
IR drop VDD / VSS (limit 1.5%)       0.051% / 0.073%         0.739% / 0.742%
cells after synthesis                22,439                  37,449
cells placed, cell area              27,288, 455,075 um2     49,359, 778,222 um2
wire length                          1,619,404 um            4,692,224 um
clock latency, port skew (slow)      1.629 ns, 0.094 ns      3.523 ns, 0.149 ns
die area (locked goal)               1,503,107 um2           8,752,165 um2
DRC markers, antenna nets, LVS       0, 0, clean             0, 0, clean
lines / branches covered             98.77% / 96.88%         99.05% / 97.06%
mutants caught, all / control        93.3% / 100%           96.7% / 100%
hits per cycle, latency              1.000, 34 cycles        1.000, 34 cycles
===================================  ======================  ======================

The top's clock
---------------

Clock insertion from the ``clk`` pin, flat (``make clock-insertion``), against release 1.0
(run r19)::

    corner  r19 min / max (ns)  r19 skew  r21 min / max (ns)  r21 skew  SRAM offset, partitions / top
    slow    3.961 / 4.463       0.501     3.270 / 3.666       0.396     0.146 / 0.093
    typ     2.446 / 2.758       0.312     2.022 / 2.293       0.271     0.103 / 0.074
    fast    1.610 / 1.838       0.227     1.348 / 1.536       0.187     0.076 / 0.065

The aim of 3.7 ns insertion and 0.47 ns skew at the slow corner is met. At the slow corner
the skew splits as follows:

* the partitions' own spread: their flops lie 0.22 to 0.23 ns apart behind each pin
  (3.270 to 3.492 ns in ``u_part1``);
* the partition pins among themselves: the partitions' means lie 0.033 ns apart (3.404 to
  3.437 ns);
* the top's own sinks against the partitions: the top's mean is 3.523 ns, 0.09 to 0.12 ns
  after the partitions', and its own sinks spread over 0.384 ns (3.282 to 3.666 ns), of
  which the gated branches take -0.10 to +0.13 ns around their tap's mean.

What binds is the top's own spread: the latest sink of all is a hit port's register
(3.666 ns), the earliest a partition flop (3.270 ns). The partitions' trunks set the
latency, since the east partition's trunk is the longest run and has no pads; the top's
taps and gate runs are padded to it.

Depth of the tree from the ``clk`` pin by kind of cell on the final layout
(``make clock-levels``), against run r19::

    group          sinks  r19 depth (mean)  r21 depth (mean)
    registers      5,536  25-29 (25.8)      18-29 (21.6)
    partition pins 4      21-28             13-16 (14.5)
    SRAM pins      2      26-27             20

    registers, cells a path   drawn  pads  gates  branch  repeater  delay  leaf
    r19                        2.00   0.00  0.88   7.15    10.34     2.93   2.50
    r21                        8.62   7.72  0.87   2.04    0.31      0.17   1.83

The builder's own levels fell from 23.8 to 5.2 a path; the drawn runs (root, launch
buffers, rise, H-tree, taps) take 8.6 and the pads 7.7, which level every branch to the
partitions' trunks.

Spare cells
-----------

==================  =======  ==========  =========  ========================
level               islands  spare flops  gates and  area, share of the level's
                                          ties       cell area
==================  =======  ==========  =========  ========================
``tpg_partition``   14       28           154 + 42   3,353 um2, 0.74%
``rugao_tpg``       32       64           352 + 96   7,664 um2, 0.98%
==================  =======  ==========  =========  ========================

By region, in islands: partition hit input 1, lanes 1 each, fitter 1, arbiter 1, history
store 8 (4 in the SRAM bands, 4 in the column); top register file 5, AHB slave 1 (on
``hclk``), correlator 8, late hold 7, sorter 10, hit ports 1. Every stage from placement to
the final report found all spares in place, the gates and ties unchanged and the spare flops
on leaves of the tree. The spare lists are in the hand-off (``LEVEL.spares.rpt``). The
partition's column is at 52.3% and its bands at 49.5 to 53.3% after routing.

The project's checks
--------------------

Flat timing through both levels, register to register (``make flat-timing``)::

    mode   corner  setup WNS  hold WNS  TNS
    func   slow     +0.102     +0.212    0
    func   fast     +3.727     +0.071    0
    shift  slow    +15.798     +0.212    0
    shift  fast    +18.105     +0.071    0

Port paths at func, slow: +2.995 ns from the inputs and +1.402 ns to the outputs; output
hold at func, fast +0.141 ns.

* Clock insertion and SRAM offsets (``make clock-insertion``): as in the table above, PASS.
* Set-up results (``make setup-results``): stage margins 0.50, 0.05, 0.40 and 0.10 ns at
  placement, clock tree, global route and the ECO, STAGE MARGINS PASS (largest judged loss
  0.028 ns, at the clock tree); RC correlation 42.0% of 9,461 nets within 10% (65.7% with pin
  capacitance, limit 90%, listed in signoff/pending), the slack of the 200 worst endpoints
  within 0.034 ns (limit 0.25 ns).
* Scan shift on the placed partition, the placed top and the routed top: every chain shifts
  clean, 8 top chains of 2,577 to 2,579 flops; the scan chain tables trace the same lengths.
* Four-state start of both levels: no control output unknown after reset.
* Timing views by corner: 300 arcs of the partition and 432 in each of the top's two modes
  in order, the closest corners 0.429 and 0.256 ns apart.
* The top's equivalence proof of the synthesized top with its RTL: ``Verdict: EQUIVALENT
  (exit 0)``.
* Routed slack against sign-off (``make routed-slack``): 0.000 ns at the worst endpoint and
  over the 200 worst, both levels, both corners, setup and hold (top +0.102 / +0.093 ns).
* The top's power feed table: 46 VDD and 47 VSS points at the ends of the routed straps,
  as committed (POWER SOURCES PASS).

``make checks-bad`` ran in the same clone after ``make handoff`` (2 min 54 s) and ended with
``checks-bad: every check rejected its bad input``: the twelve bad inputs of scan shift, the
scan chain tables, the four-state start, flat timing, clock insertion, stage margins, the
power feed, views by corner, both equivalence proofs, routed slack and the spare cells each
failed their check.

Before and after
----------------

The table of release 1.0 against release 1.1 is in *Rugao-TPG releases*, section Before and
after. In short: flat insertion 3.961-4.463 to 3.270-3.666 ns and skew 0.501 to 0.396 ns at
the slow corner; the top's setup slack +0.363 to +0.102 ns on a new netlist; spare cells 0.74%
and 0.98% of the cell area; cell area +1.0% (partition) and +2.6% (top); power 23.93 to
24.37 mW a partition and 116.9 to 120.9 mW at the top; RC correlation 41.7% to 42.0%.

What failed or was not checked
------------------------------

* ``make signoff`` exits 1 on the RC correlation alone, the listed miss (42.0% against 90%).
* The top's setup slack is +0.102 ns, smaller than in release 1.0 (+0.363 ns); its cause and
  the settings that closed it are in run r20.
* Only scan shift is checked; no test patterns are made. Power leaves out glitches.
