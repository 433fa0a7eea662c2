Rugao-TPG integration notes
===========================

Rugao-TPG goes into the chip as one hard macro, ``rugao_tpg``, on IHP SG13G2. It takes the
TDC's hits on four hit ports, sends two 64-bit segment words per bunch crossing to the
serializer, and is configured through an AHB-Lite slave on its own clock. Inside it, four
copies of the hardened partition ``tpg_partition`` stand in a row between a south band (hit
ports, crossing counter, clock trunk) and a north band (correlator, late-hold SRAMs, sorter,
AHB slave). Function, formats and registers are given in *Rugao-TPG specification* and
*Rugao-TPG interface*. These notes give what the chip needs to place, clock, time, power and
test the macro. Run r08 is the sign-off of both levels on the RTL frozen at commit 7a22607,
and every figure below comes from it unless another run is named. Run r11 rebuilt the same
layout byte for byte, passed both levels again and added the macro's own views.

Delivered views
---------------

The macro is 6,224.16 x 1,406.16 um (8.752 mm2). Signals use Metal1 to TopMetal1, and
TopMetal2 carries the supply straps across the whole outline. The chip must treat the
outline as blocked on every layer.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - ``rugao_tpg.gds``, with the partitions' GDS, the kit's cells and both SRAM types merged
       in, and ``tpg_partition.gds`` beside it
   * - netlist
     - ``rugao_tpg.v``, the routed top with the four partitions as instances, and
       ``tpg_partition.v``
   * - parasitics
     - ``rugao_tpg.spef`` and ``tpg_partition.spef``, one extraction a level
   * - constraints
     - ``rugao_tpg.func.sdc`` and ``rugao_tpg.shift.sdc`` with the common file they read, and
       for each mode a resolved copy in which every budget is a number referred to a
       register's clock pin; the same for the partition
   * - macro views
     - ``rugao_tpg.lef`` and Liberty for the slow, typ and fast corners in mission mode
       (``rugao_tpg_slow.lib`` and so on) and in shift mode (``rugao_tpg_shift_slow.lib``
       and so on), written from the routed top
   * - partition views
     - ``tpg_partition.lef`` and Liberty for the slow, typ and fast corners, on which the top
       was built and signed off
   * - technology set-up
     - ``platform.tcl``, ``rc.tcl``, ``tracks.tcl`` and the stage setup margins
   * - manifest
     - SHA-256 of every file, and the commit that was checked out

The macro's LEF gives the outline, every signal pin and the TopMetal2 supply pins, with
the layers below closed as obstructions except along the edges. Its Liberty files are
timing models of the routed top on the partitions' views, written in one session a corner,
so that each corner keeps its own delays. They come from the mission-mode constraints with
``scan_mode`` and ``scan_en`` held low and no driving cell on the inputs
(``rugao_tpg.abstract.sdc``). The shift-mode views come the same way from the shift
constraints, with ``scan_mode`` and ``scan_en`` held high (``rugao_tpg.abstract_shift.sdc``),
and are the ones to load for timing scan shift at chip level. Their arcs are the same as in
mission mode, but some setup and hold tables of the inputs differ, since the held test
controls select other paths (run r13). Every arc counts from the
``clk`` or ``hclk`` pin and so includes the macro's clock insertion. At the smallest load
and input slew, ``seg_valid`` follows ``clk`` by 4.32 ns at the slow corner, 2.75 ns at typ
and 1.85 ns at fast, and ``hit0_valid`` must be held 2.62, 1.68 and 1.14 ns after ``clk``
(run r15). ``make view-corners`` fails where any clock-to-output arc of either level's
views is not smallest in the fast view and largest in the slow one (run r12). The timer
writes no path exception that has a through or to point into the models, so a crossing
bounded by such an exception is timed there in full and can only read tighter than in
sign-off. For the closest result the macro is timed flat from its netlist
and both levels' SPEF, with each partition's SPEF read for its instance.

The kit gives one nominal set of extraction rules, and the flow writes one SPEF per level
from it, which the flow reads at every corner. Sign-off extracts again from the same rules,
with its own via resistances, and takes the capacitance 12% up at the slow corner and 12%
down at the fast one. Timing with the hand-off SPEF at every corner is therefore optimistic
at the slow corner. The flow's timing of the routed top on that SPEF gave +0.710 ns of setup
slack at the slow corner, where sign-off found +0.394 ns (run r15). To come near sign-off,
the chip scales the SPEF's capacitance by 1.12 at the slow corner and by 0.88 at the fast one.

``make signoff`` rebuilds both levels from the sources to GDS and runs both sign-offs and
the project's own checks. ``make handoff`` then copies the views into ``build/handoff/`` and
writes the manifest. It rebuilds a view whose inputs changed but runs no sign-off, so it
must follow ``make signoff`` on the same checkout.

Pins
----

The partitions stand at x = 39.84 + 1,546.08 N um, each 1,506.24 um wide, above a south band
of 45.36 um. Every pin shape is 0.2 x 0.72 um on the die edge, on Metal4 along the south and
north edges and on Metal3 along the west edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge, span (um)
     - layer
     - clock
     - budget (func)
   * - ``hitN_valid``, ``hitN_data``
     - south, under ``u_partN``, x 1,332.96 to 1,544.16, 1,592.16 to 1,923.36,
       3,168.96 to 4,606.56 and 4,678.56 to 4,872.96 for N = 0 to 3
     - Metal4
     - ``clk``
     - input 3.3 ns
   * - ``clk``, ``rst_n``, ``hit_bc0``
     - south centre, x 3,144.96, 2,914.56 and 3,255.36
     - Metal4
     - ``clk``
     - input 3.3 ns for ``hit_bc0``, ``rst_n`` asynchronous
   * - ``seg_valid``, ``seg_first``, ``seg_data``
     - north centre, x 2,914.56 to 3,310.56
     - Metal4
     - ``clk``
     - output 4.2 ns
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - west, y 1,043.70 to 1,371.30
     - Metal3
     - ``hclk``
     - input and output 11.0 ns
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west, y 982.80 to 1,041.60
     - Metal3
     - ``clk``, ``scan_out[0]`` on ``hclk``
     - static in mission mode

Clocks
------

================  =====================  =======================  =========================
clock             period                 uncertainty, setup/hold  relation
================  =====================  =======================  =========================
``clk``           8.316 ns (120.24 MHz)  0.25 / 0.05 ns           core clock of both levels
``hclk``          24.95 ns (40.08 MHz)   0.25 / 0.05 ns           asynchronous to ``clk``
both, mode shift  40 ns (25 MHz)         0.25 / 0.05 ns           same source, in phase
================  =====================  =======================  =========================

Both modes carry 5% early and late derates on cells and nets. Sign-off corners are slow
(1.08 V, 125 C, max RC), typ (1.20 V, 25 C) and fast (1.32 V, -40 C, min RC).

The macro's clock trees are complete from its pins, and the chip drives ``clk`` and
``hclk`` as single sinks. At the top a root buffer at ``clk`` feeds a buffered trunk to each
partition's clock pin and a tree of the top's own registers, padded so that both reach the
registers at one mean latency. Insertion from the pins through both levels:

======  =============================  ============  ==============================
corner  ``clk`` min / mean / max (ns)  ``clk`` skew  ``hclk`` min / mean / max (ns)
======  =============================  ============  ==============================
slow    3.185 / 3.389 / 3.655          0.470         0.914 / 0.931 / 0.938
typ     1.964 / 2.099 / 2.259          0.295         0.567 / 0.578 / 0.584
fast    1.286 / 1.386 / 1.495          0.209         0.374 / 0.382 / 0.389
======  =============================  ============  ==============================

Minimum, maximum and skew are from the flat clock insertion check, and the means are the
top sign-off's mean arrival at the top's registers (run r15). The specification's budget is
5.1 ns with 0.7 ns skew. Sign-off reads a port skew of 0.141 ns at the slow corner. The
latest ``clk`` sinks are inside the partitions, whose own tree spreads their flops over
about 0.43 ns at the slow corner.

The port budgets count from that mean arrival, so the chip's clock tree must balance the
TDC registers that launch hits and the serializer registers that take segments to the
``clk`` pin's arrival plus the mean above, and the AHB master's registers likewise on
``hclk``. An offset between the chip's leaves and the macro's mean adds to one side of each
port budget and takes from the other.

Port timing
-----------

The input budget is the part of the period taken outside the macro before its pin, and the
output budget the part taken after it. Minimum delays are 0 ns on every port. Inputs are
assumed driven by ``sg13g2_buf_4``, clocks included.

===================================================  ========================  =====  =====
ports                                                func                      shift  load
===================================================  ========================  =====  =====
``hitN_valid``, ``hitN_data``, ``hit_bc0``           input 3.3 ns, ``clk``     20 ns
``seg_valid``, ``seg_first``, ``seg_data``           output 4.2 ns, ``clk``    20 ns  20 fF
``ahb_*`` inputs, ``hresetn``                        input 11.0 ns, ``hclk``   20 ns
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``     output 11.0 ns, ``hclk``  20 ns  10 fF
``scan_in``, ``scan_out``                            4.158 ns                  20 ns  10 fF
``rst_n``, pin to every synchronizer, no hold check  8.316 ns                  40 ns
===================================================  ========================  =====  =====

On these budgets the top signs off with +0.394 ns of setup slack (func, slow) and
+0.064 ns of hold slack (fast), and flat register-to-register timing through both levels
gives +0.394 ns and +0.064 ns (run r15). The inputs ``ahb_haddr[1:0]``, ``ahb_htrans[0]``,
``ahb_hwdata[7:6]`` and ``ahb_hwdata[31:24]`` are not read, because every register is a
32-bit word and no field lies in those bits.

Resets
------

Both resets are active low and asserted asynchronously. Their rules are in
*Rugao-TPG specification*, section Resets.

* ``rst_n`` clears the core domain of both levels. Each level releases it through its own
  reset synchronizer, so its release needs no alignment to ``clk``. It must stay low for at
  least 12 ``hclk`` periods (300 ns), and both clocks must run during that time because
  flags behind clock gates take their reset through the gate.
* ``hresetn`` clears the AHB slave's state machine and request. The slave uses it directly,
  with recovery and removal timed like a bus input, so the chip must release it in step with
  ``hclk``, within the 11.0 ns input budget (for example from a reset synchronizer on
  ``hclk``). It must stay low for at least 2 ``hclk`` periods.
* After ``rst_n`` releases, accesses end with ERROR until the core-ready status has crossed
  (at most 2 ``clk`` and 3 ``hclk`` cycles). Hits are blocked and counted until the first
  ``hit_bc0`` has aligned the crossing counter and at least 8 cycles have passed.
  ``seg_valid`` and ``seg_first`` stay low until then.
* After ``hresetn`` releases, the first access is served normally.

Test
----

``scan_mode`` and ``scan_en`` are held low in mission mode. For test, ``scan_mode`` is held
high throughout, which bypasses the reset synchronizers so that ``rst_n`` acts directly on
the core flops. ``scan_en`` is high while shifting and is also the clock gates' test enable.
Shifting runs both clocks at 40 ns in phase, with ``rst_n`` and ``hresetn`` held high.

Each of the eight chains takes two whole partition chains of 931 or 932 flops and then a
share of the top's flops nearest that partition. Chain 0 ends on the AHB slave's ``hclk``
flops, behind the lockup latch ``scan_lockup_0`` (open while ``clk`` is low), and
``scan_out[0]`` is therefore timed on ``hclk``.

=====  ===========  ================  =========  ======
chain  partition    partition chains  top flops  length
=====  ===========  ================  =========  ======
0      ``u_part0``  0 and 1           693        2,555
1      ``u_part0``  2 and 3           693        2,556
2      ``u_part1``  0 and 1           694        2,556
3      ``u_part1``  2 and 3           693        2,556
4      ``u_part2``  0 and 1           693        2,555
5      ``u_part2``  2 and 3           694        2,557
6      ``u_part3``  0 and 1           693        2,555
7      ``u_part3``  2 and 3           694        2,557
=====  ===========  ================  =========  ======

Every chain shifted clean on the routed top (scan shift check, run r15). Only shifting is checked,
and no test patterns are delivered.

Power
-----

The macro has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its pins are horizontal
TopMetal2 straps, 4 um wide, VDD and VSS in turn at a pitch of 60.48 um a pair, across the
full width (23 VDD and 24 VSS straps). Under them, TopMetal1 straps and Metal1 rails feed the
top's cells, the partitions' TopMetal1 pins join the TopMetal2 straps, and the late-hold
SRAMs get Metal5 straps. Each strap ends in a pin tab at the west and at the east edge,
and the chip joins it at both. One VSS strap, at y = 22 um, stops at x = 6,200.3 um and has
its tab on the west edge only.

==============================================  ======================  =====================
figure                                          top                     partition
==============================================  ======================  =====================
static IR drop, worst net (limit 1.5% a level)  0.651% (7.82 mV, VDD)   0.061% (0.74 mV)
power on the workload, typ corner               116.7 mW, all included  23.93 mW each
==============================================  ======================  =====================

Power is taken on the testbench's sustained workload (``test=workload``) from activity
without cell delays, so glitch power is left out. Each level has its own 1.5% share of the
supply for IR drop. The top's drop is taken with the supply only at the pin tabs, 1 um
inside the west and east edges of each TopMetal2 strap (46 points on VDD and 47 on VSS, the
short VSS strap being fed from the west alone), so it includes the drop along the straps.
At 116.7 mW the worst drop is 7.82 mV on VDD and 7.68 mV on VSS (run r15). The partition's
drop is taken with the supply on its TopMetal1 pins along their whole length, which the
top's TopMetal2 straps cross every 60.48 um. The two levels together drop 0.71% at most. The
chip must feed every strap at both ends, since an evenly loaded strap fed from one end
drops four times as much along its length. ``make power-sources`` checks that the feed points in the top's
sign-off configuration are the ends of the routed straps.

Known limits and open items
---------------------------

Both levels give SIGNOFF PASS in full sign-off runs and at the release bars (run r14 for
the partition and run r15 for the top, on the RTL with the epoch start's constant bits
removed; before them runs r08 to r13), but the design is not signed off in full.

* RC correlation. The flow's per-layer RC values, which placement and clock tree synthesis
  use, put 41.7% of the nets over 50 um within 10% of extraction on wire capacitance,
  against 90% (run r14; 40.4% in run r06). The slack of the 200 worst endpoints agrees
  within 0.048 ns of 0.25 ns. No set of per-layer values that a search found does better
  than 37.5% on the exact routed wires (run r16): the spread follows each net's
  surroundings. The delivered SPEF comes from extraction and is not affected.
* Merged GDS. Sign-off checks the top with the partitions and the kit's SRAMs as black
  boxes. The kit's deck, density aside and its extra rules included, was run on the whole
  merged macro (``make drc-merged``, run r15, 2 hours 27 minutes) and found no marker in
  the design's cells. It reports 768 off-grid markers on Metal1 pin shapes inside the kit's
  own 1P SRAM layout, which we cannot change. A stricter copy of
  the kit's antenna deck, which counts a diode only where the lower layers already join it,
  found no marker on the merged macro (run r15). Density rules were not run, since fill is placed at
  chip level.
