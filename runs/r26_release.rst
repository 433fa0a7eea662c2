Release run of release 1.3 (r26)
================================

Run r26 rebuilt both levels of commit 9d5b134, the release commit of release 1.3
(*Rugao-TPG releases*, section Release 1.3, tag ``sg13g2-r1.3``), from a clean clone whose
``build`` folder was an empty folder of its own, and ran ``make signoff``, ``make handoff``
and ``make checks-bad`` there with ``FLOW_THREADS=8``. The picture of the routed top is
that of run r25, whose final DEF and GDS this run rebuilt byte for byte.

.. image:: pictures/r25_rugao_tpg_route.png
   :width: 600

``make signoff`` took 2 hours 27 minutes 33 seconds (8,853 s) and ``make handoff`` 35 s.
The top's whole run took longer than in run r23, mostly in the kit's DRC deck.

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

The last two verdicts are the release bars (``--release``).

Layout
------

The partition's final DEF and GDS are byte for byte those of release 1.2 (run r23), and the
top's those of the working build of run r25 (commit 6d83b98), on which runs/signoff.csv was
renewed. The record check passed.

Sign-off figures
----------------

===================================  ======================  ======================
figure                               ``tpg_partition``       ``rugao_tpg``
===================================  ======================  ======================
setup, func, slow / typ / fast       +0.799 / +2.669 /       +0.089 / +2.278 /
                                     +3.162 ns               +2.924 ns
hold, func, slow / typ / fast        +0.304 / +0.172 /       +0.245 / +0.154 /
                                     +0.093 ns               +0.089 ns
setup, shift, slow / fast            +17.644 / +19.004 ns    +11.663 / +16.618 ns
TNS, every mode and corner           0                       0
power on the workload, typ           25.64 mW                141.7 mW
IR drop VDD / VSS (limit 1.5%)       0.049% / 0.099%         1.300% / 1.250%
cells after synthesis                27,137                  39,897
logic cells (ceiling)                26,152 (48,000)         38,582 (39,000)
cells placed, cell area              33,232, 522,542 um2     58,165, 933,215 um2
wire length                          1,865,699 um            5,789,365 um
die area (locked goal)               1,503,107 um2           8,752,165 um2
DRC markers, antenna nets, LVS       0, 0, clean             0, 0, clean
lines / branches covered             98.90% / 97.21%         99.14% / 97.39%
mutants caught, all / control        96.7% / 100%            93.3% / 100%
hits per cycle, latency              1.000, 33 cycles        1.000, 33 cycles
===================================  ======================  ======================

Lines from the reports::

    setup/func/slow_1p08V_125C 0.089226 ns (at least 0), u_correlator.lookup_slot[5]$_DFFE_PP_/Q to u_sorter.search_pair[3]$_DFF_P_/D
    cells 38582 cells (at most 39000), buffers and ties aside; 26000 planned
    drop/VDD 1.3004 % (at most 1.5), 15.6 mV at clock_gate_24_1 (3646.52, 1182.69)
    registers 6493 of 6497 registers' next states proved equal to the RTL
    random 0 differences from the RTL in 64 random runs of 20000 cycles
    mutants all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)

The project's checks
--------------------

Flat timing through both levels, register to register (``make flat-timing``)::

    mode   corner  setup WNS  hold WNS  TNS
    func   slow     +0.089     +0.245    0
    func   fast     +3.668     +0.089    0
    shift  slow    +15.728     +0.245    0
    shift  fast    +18.108     +0.089    0

Port paths at func, slow: +3.025 ns from the inputs and +0.734 ns to the outputs.

* Clock insertion (``make clock-insertion``): ``clk`` 3.460 to 4.135 ns at the slow corner,
  skew 0.675 ns (limits 5.1 and 0.7 ns), 0.415 ns typical and 0.251 ns fast; the partitions'
  means 3.617 to 3.629 ns and the top's 3.709 ns; the latest sink is
  ``u_correlator.g_update[0].g_slot[3].word[12]``, an SL1 queue slot register placed in the
  south band; SRAM offsets at most 0.178 ns in the partitions and 0.025 ns at the top.
* Set-up results: stage margins as in release 1.2 (STAGE MARGINS PASS, the partition's
  layout being unchanged); RC correlation 42.3% of 10,829 nets (listed).
* Scan shift: 4 partition chains of 1,001 to 1,002 flops, 8 top chains of 2,824 to 2,826,
  each shifting clean on the placed and on the routed top.
* Four-state start of both levels; timing views in corner order (closest corners 0.375 and
  0.269 ns apart); routed slack 0.000 ns at every corner and check over the 200 worst
  endpoints; the top's power feed table, 46 VDD and 47 VSS points.

The top's equivalence proof of the synthesized top with its RTL ended ``EQUIVALENT`` with a
checked certificate. ``make handoff`` wrote 89 files (516 MB) under ``build/handoff``; its
``SOURCE`` file reads ``commit 9d5b134fb891d1b44573f5f1202f1b38ffcaa35c``, ``working tree
clean``, and ``sha256sum -c MANIFEST.sha256`` passes on all 89.

``make checks-bad`` ran in the same clone after ``make handoff`` (2,030 s) and ended with
``checks-bad: every check rejected its bad input``. The top's equivalence proof found its
bad copy different, and so did the partition's proof on its NAND-gate copy. The partition's
proof left its AND-gate copy undecided after 1,687 s, which its rule counts as rejected; this
stays a listed weakness.

Before and after
----------------

The table of release 1.2 against release 1.3 is in *Rugao-TPG releases*, section Release
1.3, and the cases and causes are in run r25.

What failed or was not checked
------------------------------

* ``make signoff`` exits with an error on the RC correlation alone, the listed miss.
* The partition's column utilization (60.5%) stays a listed miss; ``make signoff`` does not
  run the floorplan check, which the landing test runs.
* The top's setup slack is +0.089 ns and its flat clock skew 0.675 ns of 0.7 ns.
* Two of the top's 30 mutants survived the release commit's cases; the case ``replace``
  catches one since commit 76a41db (a run of sign-off's mutant group on that commit, 29 of
  30), and the other is a synchronizer's unreset first stage.
* Only scan shift is checked; no test patterns are made. Power leaves out glitches.
