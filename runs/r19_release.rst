Release run of release 1.0 (r19)
=================================

Run r19 rebuilt both levels of commit 85a8e60, the release commit of *Rugao-TPG release
1.0* (tag ``sg13g2-r1``), from a clean clone whose ``build`` folder was an empty folder of its
own, not the cached link, and ran ``make signoff`` and then ``make handoff`` there with
``FLOW_THREADS=8``. The run built commit 85a8e60. Nothing else ran on that clone.

.. image:: pictures/r19_rugao_tpg_route.png
   :width: 600

.. image:: pictures/r19_tpg_partition_route.png
   :width: 350

The whole run took 1 hour 51 minutes 19 seconds (6,679 s): ``make signoff`` 6,671 s and
``make handoff`` 8 s. Of ``make signoff``, the four sign-off runs took 754 s (partition),
4,232 s (top), 304 s (partition, release bars) and 1,081 s (top, release bars), and both
levels' flows from synthesis to GDS and views, the set-up results and the project's checks
the remaining five minutes.

``make signoff`` exits 1, and the RC correlation is its only failure::

    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL 41.7% of the nets within 10%, below 90%
    RC CORRELATION FAIL
    STAGE MARGINS PASS
    POWER SOURCES PASS
    SIGNOFF PASS rugao_tpg: 31 passed; not applicable: frozen, rebuilt, faults
    ROUTED SLACK PASS
    flat timing: PASS
    clock insertion: PASS
    SCAN SHIFT PASS
    FOUR STATE PASS
    VIEW CORNERS PASS
    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rugao_tpg: 31 passed; not applicable: frozen, rebuilt, faults
    make signoff: failed: setup-results

The top's equivalence proof ended with ``Verdict: EQUIVALENT (exit 0)``. The partition's
whole run took 754 s and the top's 4,232 s, nearly all of it in the kit's extra DRC rules,
which the release bars leave out above 10,000 cells (partition 304 s).

Layout
------

Both final DEF files are byte for byte those of the working build of run r18's flow
(commit 2d245c7 and later, same flow inputs), and every figure of both sign-off reports is
the same, the simulation's own run time aside. The partition is the layout of run r14.

Sign-off figures
----------------

===================================  ====================  ====================
figure                               ``tpg_partition``     ``rugao_tpg``
===================================  ====================  ====================
setup, func, slow / fast             +0.921 / +3.355 ns    +0.363 / +3.731 ns
hold, func, slow / fast              +0.282 / +0.088 ns    +0.290 / +0.088 ns
setup, shift, slow / fast            +18.183 / +19.197 ns  +13.127 / +17.299 ns
hold, shift, slow / fast             +0.282 / +0.088 ns    +0.290 / +0.088 ns
TNS, every mode and corner           0                     0
power on the workload, typ           23.93 mW              116.9 mW
IR drop VDD / VSS (limit 1.5%)       0.050% / 0.061%       0.649% / 0.637%
cells after synthesis                22,439                37,381
cell area                            450,470 um2           758,501 um2
wire length                          1,614,702 um          4,154,320 um
die area (locked goal)               1,503,107 um2         8,752,165 um2
DRC markers, antenna nets, LVS       0, 0, clean           0, 0, clean
lines / branches covered             98.77% / 96.88%       99.05% / 97.06%
mutants caught, all / control        93.3% / 100%          96.7% / 100%
hits per cycle, latency              1.000, 34 cycles      1.000, 34 cycles
===================================  ====================  ====================

The project's checks
--------------------

Flat timing through both levels, register to register (``make flat-timing``)::

    mode   corner  setup WNS  hold WNS  TNS
    func   slow     +0.362     +0.283    0
    func   fast     +3.731     +0.088    0
    shift  slow    +15.304     +0.283    0
    shift  fast    +17.911     +0.088    0

Port paths at func, slow: +2.711 ns from the inputs and +1.185 ns to the outputs; output
hold at func, fast +0.052 ns.

Clock insertion from the ``clk`` pin, flat (``make clock-insertion``)::

    corner  min (ns)  max (ns)  skew (ns)  SRAM offset, partitions / top (ns)
    slow     3.961     4.463     0.501      0.255 / 0.042
    typ      2.446     2.758     0.312      0.164 / 0.033
    fast     1.610     1.838     0.227      0.116 / 0.024

* Routed slack against sign-off (``make routed-slack``): 0.000 ns at the worst endpoint and
  over the 200 worst, both levels, both corners, setup and hold.
* Set-up results (``make setup-results``): stage margins 0.50, 0.05, 0.05 and 0 ns at
  placement, clock tree, global route and the routed stage, STAGE MARGINS PASS; RC
  correlation 41.7% of 9,486 nets within 10% (limit 90%, listed in signoff/pending), the
  slack of the 200 worst endpoints within 0.048 ns (limit 0.25 ns).
* Scan shift on the placed partition, the placed top and the routed top: every chain shifts
  clean, 8 top chains of 2,555 to 2,557 flops.
* Four-state start of both levels: no control output unknown after reset.
* Timing views by corner: 300 arcs of the partition and 432 in each of the top's two modes
  in order, the closest corners 0.420 and 0.266 ns apart.
* The top's power feed table: 46 VDD and 47 VSS points at the ends of the routed straps.

The bad inputs (``make checks-bad``, ten of them) were run on the same layout in the working
build just before, and each check rejected its input. They are not part of ``make signoff``.

Hand-off
--------

``make handoff`` wrote 83 files (415 MB) under ``build/handoff``, and its ``SOURCE`` file
reads::

    commit 85a8e60edefc063a1e079801fbb9c596ef2ef223
    working tree clean

``sha256sum -c MANIFEST.sha256`` passes in that folder. The files, as *Rugao-TPG integration
notes*, section Hand-off folder, describes them:

* each level: GDS, netlist, LEF, SPEF at each RC corner (``rc_max``, ``rc_nom``,
  ``rc_min``), Liberty at slow, typ and fast (the top's in both modes), and its constraints as
  written and resolved (``constraints/``);
* ``flow_library/flow/``: the set-up script, the flow rules, the stage scripts (floorplan,
  place, cts, groute, route, extract, eco, report, abstract, sdc), the Tcl library, and each
  level's setup, floorplan, clock, ECO and report files;
* ``flow_library/platform/``: what the set-up script generated from the installed kit
  (``platform.tcl``, ``rc.tcl``, ``tracks.tcl``, ``platform.mk``, and the don't-use, clock-cell,
  tie, fill and hold-cell lists, the layer limits and the layer RC table as plain files);
* ``flow_library/margins/``: the stage margins (``setup_margins.mk``) with their basis
  (``stage_margins.rpt``) and the RC correlation report;
* ``flow_library/tools/``: the synthesis script, the make include and the layout tool's hook.

What changed against run r15
----------------------------

The top is a new layout, because the partition's slow view is now written on the max RC
extraction (run r18). Its setup slack is +0.363 ns against +0.394 ns, and its hold +0.088 ns
against +0.064 ns. The tree builder made the top's own tree deeper than in run r15 with the
same settings (path depth 23 to 27 against 14 to 18, latency at the builder 4.19 to 4.37 ns
against 3.11 to 3.25 ns), and the top then balanced the partitions' trunks to it, so the
flat insertion rose from 3.655 to 4.463 ns at the slow corner and the skew from 0.470 to
0.501 ns. Both stay inside the 5.1 ns and 0.7 ns budgets. The cause inside the tree builder
was not found, and no change was made for it in this run.

Not run or open
---------------

* The RC correlation's capacitance half (41.7% against 90%) stays listed in signoff/pending
  after the attempts of runs r06, r16 and r17.
* The bad inputs were run in the working build on the same layout, not in the clean clone.
