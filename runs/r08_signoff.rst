Sign-off of both levels at RTL freeze
=====================================

Run r08 is the first whole sign-off of both levels on the frozen RTL (commit 7a22607) and
outlines: ``tpg_partition`` as run r06 left it, and ``rugao_tpg`` from the flow of commit
e96b0f8, which this record landed with, with the project's own checks beside them.

Partition
---------

``signoff run signoff/tpg_partition.toml --record`` gave **SIGNOFF PASS** (29 checks, 1,350 s
on 6 threads, most of it in the DRC deck's extra rules)::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, slow / typ / fast, func
     - +0.850 / +2.886 / +3.283 ns
   * - hold, slow / fast, func
     - +0.278 / +0.083 ns
   * - clock latency and skew (own registers), slow
     - 1.697 ns, 0.211 ns
   * - IR drop
     - 0.051% (limit 1.5% a level)
   * - power on the workload
     - 24.19 mW
   * - cells, cell area, die
     - 27,134 placed; 452,098 um2; 1,506.24 x 997.92 um
   * - coverage, mutants
     - lines 98.77%, branches 96.88%; mutants 93.3% overall, 100% in control logic

The two survivors left are 8 (a status pulse without reset, which one clock in reset
clears) and 28 (a window term that no legal stimulus reaches); tb/README.rst gives the
reasoning. Survivors 4 (the beta term) and 109 (the next-slot choice) are now caught.

Top, first attempts
-------------------

The first whole run of the top (r08a, on the layout that a commit earlier produced) was
stopped once its results were in, since every miss had a cause to mend:

* ``structure``: 13 unread bus inputs (the byte address bits, ``htrans[0]`` and the
  write-data bits that no register field uses), now listed under ``[[allow]]``.
* ``crossings``: the register handshake's crossings had no ``[[crossing]]`` entries, and
  ``rst_n`` reaches the partitions' own synchronizers through their pins; now listed.
* ``gatesim``, ``power``, ``ir`` and ``equiv``: every gate-level run failed and the proof
  found both late-hold SRAMs' clock pins changed. Their clock buffer hung on the leaf of
  their capture registers, behind that branch's clock gate. The feed now stops above the
  highest gate.
* ``slack``: -0.112 ns from the scan lockup latch to the fabric flop in mission mode, and
  after a false path, ``constrained`` wanted that clk-to-hclk path bounded: it now takes
  one core period.
* the flat insertion check read 0.811 ns of skew at the slow corner: balanced on
  placement estimates, the partitions' flops came out 0.22 to 0.58 ns after the top's. The
  balance is now repeated on global-route estimates, with the partitions' latency from
  their sign-off (1.70 ns, not 1.55).
* the DRC deck found 13 Metal2 width and spacing markers, 5 nm notches where the top's
  router had dropped Metal2 vias onto the partitions' edge pins. Metal1 and Metal2 are now
  closed over the partitions.

Top
---

The routed top (``build/rugao_tpg/final.rpt``)::

    cells 47,762 (own cells, fill excluded)
    setup worst slack slow 0.662 ns
    hold worst slack fast 0.082 ns
    clock slow capture minus SRAM -0.082 ns, g_late_hold[0]
    clock slow capture minus SRAM -0.034 ns, g_late_hold[1]
    router violations 0
    antenna violations 0

Flat timing through the hierarchy (``make flat-timing``, sign-off's extraction of both
levels, the partitions by instance), register to register:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - +0.353
     - +0.298
   * - func, fast
     - +3.749
     - +0.083
   * - shift, slow
     - +15.786
     - +0.298
   * - shift, fast
     - +18.095
     - +0.083

Port paths are listed apart, because flat the port budgets count from a mean clock
arrival that takes in the partitions' registers. Five paths from ``scan_in`` miss by up
to 3.0 ns at func slow: flat, the mission-mode false path to the partitions' scan inputs
has no endpoint, and the timer still checks setup at the scan data pins that
``scan_en`` leaves unused. The top's own sign-off judges the port budgets.

Clock insertion through the hierarchy (``make clock-insertion``)::

    corner  min (ns)  max (ns)  skew (ns)
    slow     3.444     3.807     0.363
    typ      2.129     2.359     0.230
    fast     1.409     1.570     0.161

    clk top        5476 sinks  min 3.450  mean 3.607  max 3.807 ns   (slow)
    clk u_part0    3753 sinks  min 3.480  mean 3.610  max 3.691 ns
    clk u_part3    3753 sinks  min 3.444  mean 3.574  max 3.655 ns

Every SRAM clock pin is within 0.16 ns of its capture registers. The scan shift check
passed on the placed and on the routed top, eight chains of 2,565 to 2,567 flops through
the partitions and the lockup latch, as did the four-state start of both levels.

``signoff run signoff/rugao_tpg.toml --record`` on this layout gave **SIGNOFF PASS** (30
checks, 8,420 s on 10 threads, nearly all of it in the DRC deck)::

    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS rugao_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.354 ns and hold +0.079 ns at worst, 117.8 mW on the workload, 37,370
cells after synthesis, die 8.752 mm2. Sign-off's DRC takes the partitions as black boxes,
checked in their own run. The deck's own report of the merged top still lists 11 Metal2
minimum-area markers on partition wiring within 3 um of the partitions' south and north
edges, where the partition's own run found none; that difference was not explained in
this run and is listed in signoff/pending.
