Top IR drop from the strap ends, flat port paths and bad inputs (r13)
=====================================================================

The layout is unchanged since run r08, so run r08's picture of the routed top stands for
this run too. This run changes how the top's IR drop is taken, removes a false report from
flat timing, and runs each of the project's own checks once on an input that it must
reject. The run built commit 0237e72, and its shift-mode views commit 178850d.

.. image:: pictures/r08_rugao_tpg_route.png
   :width: 600

IR drop with the supply at the strap ends
-----------------------------------------

Until run r12 the top's sign-off fed each supply net along the whole length of its
TopMetal2 pins, which cover the full width of the die. The chip joins those straps at
their pin tabs on the west and east edges, so the drop along 6.2 mm of strap was left out
and stood in the integration notes as an estimate from the sheet resistance (about 1.0%). The top's sign-off configuration now lists the supply points, 1 um inside
each strap end: 46 on VDD and 47 on VSS, whose strap at y = 22 um stops short of the east
edge. ``scripts/power_sources.py`` writes that table from the routed DEF, and
``make power-sources``, a step of ``make signoff``, fails when the table and the layout
differ.

===================  =====================  =====================
top, 117.8 mW        r12 (along the straps)  r13 (at the strap ends)
===================  =====================  =====================
VDD worst drop       0.78 mV, 0.065%         7.77 mV, 0.648%
VSS worst drop       not reported apart      7.63 mV, 0.636%
===================  =====================  =====================

The measured drop is below the estimate, since the estimate ignored the lower layers. With
the partition's own 0.051% the two levels drop 0.70%, against the specification's 3% and
1.5% a level. The whole top sign-off was run again with this table and the release bars
(``signoff run signoff/rugao_tpg.toml --release -j 8``, 27 minutes)::

    PASS  ir           2 of 2 items passed, 1045 s
            note: static, with ideal supplies: VDD at the 46 points of power.sources; VSS at the 47 points of power.sources
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.35381 hold_slack_ns=0.078536 ...
    SIGNOFF PASS rugao_tpg: 31 passed; not applicable: frozen, rebuilt, faults

Every other figure equals run r12's: setup +0.354 ns at func slow, hold +0.079 ns at func
fast, no router, DRC or LVS error, mutants 96.7% and 100%. The partition was not run again,
since nothing of it changed.

Flat timing of the scan inputs
------------------------------

Flat timing listed five paths from ``scan_in`` that missed by up to 3.0 ns at func slow.
The top's mission-mode false path ends at the partitions' ``scan_in`` pins, which are
hierarchical pins in the flat design, so the timer dropped it with a warning and timed the
chain from the west-edge pins into the first scan flop of each partition. The flat script
now applies such a false path through the same pins, which cuts the same paths, and stops on
any other warning::

    flat timing, mode func, corner slow (rugao_tpg with 4 x tpg_partition by netlist and SPEF)
    exception on partition pins, applied flat: set_false_path -through 16 partition pins (u_part0/scan_in[3] first)
    check    WNS (ns)   TNS (ns)   failing top sign-off WNS
    setup       0.353      0.000         0            0.354
    hold        0.298      0.000         0            0.292
      from inputs:  setup 3.010 ns (0 failing), hold 0.292 ns (0 failing)

============================  ==================  ==================
from inputs, setup            r12                 r13
============================  ==================  ==================
func, slow                    -3.008 ns, 5 paths  +3.010 ns
func, fast                    +1.326 ns           +4.094 ns
============================  ==================  ==================

Register-to-register figures are unchanged in both modes and at both corners.

Bad inputs
----------

``make checks-bad`` runs each of the project's own checks once on an input that it must
reject, and fails when a check passes it or stops before its verdict. Five checks had no
such run before this one. The whole target ended with "checks-bad: every check rejected its
bad input" in 50 minutes, most of it in the two decks.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - verdict
   * - ``scan-shift-bad``
     - placed partition with one scan flop held in reset
     - chain 0: 483 of 944 bits wrong, first at cycle 938: FAIL
   * - ``four-state-bad``
     - partition netlist with all 3,745 flop resets tied off
     - ``cand_valid`` unknown in 804 of 804 samples: FAIL
   * - ``flat-timing-bad``
     - 4.25 ns of setup uncertainty on ``clk``
     - setup -3.647 ns on 8,860 endpoints: FAIL
   * - ``clock-insertion-bad``
     - skew limit of 0.2 ns
     - skew 0.363 ns over 0.2: FAIL
   * - ``stage-margins-bad``
     - every sign-off slack 1 ns lower, margins as in use
     - 256 endpoints meet each stage's margin and fail at sign-off: FAIL
   * - ``power-sources-bad``
     - one VDD feed point moved 10 um along its strap
     - table differs from the strap ends: FAIL
   * - ``view-corners-bad``
     - slow views read in place of the fast ones
     - 732 clock-to-output tables out of corner order: FAIL
   * - ``part-equiv-bad``, ``top-equiv-bad``
     - one AND gate turned into an OR gate
     - not equivalent, at both levels
   * - ``drc-windows-bad``
     - an isolated Metal2 square in the first window
     - 1 marker (M2.d) in the merged GDS: FAIL
   * - ``antenna-strict-bad``
     - a gate under a 40 um Metal1 strip, south-west of the die
     - 7 antenna markers (Ant.b on every metal) in the merged GDS: FAIL
   * - ``drc-merged-bad``
     - a Metal2 bar 0.1 um wide beyond the die's south-west corner, metal table alone
     - 1 marker (M2.a) in the design: FAIL

The floorplan check failed on a real placement in run r06, and the RC correlation check
fails on the real design.

Shift-mode views of the top
---------------------------

The top's Liberty views modelled the mission mode alone. A fourth constraint mode,
``abstract_shift``, takes the shift mode's clocks and case analysis without the driving
cell, and ``make top-views`` now writes ``rugao_tpg_shift_slow.lib``, ``_typ`` and ``_fast``
after the mission-mode views, one corner a session. The arcs are the same in both modes;
some input setup and hold tables differ, and the shift views add a fall constraint that the
mission-mode views leave out. Both levels were rebuilt for the changed constraint file
(``make top-gds part-views top-views view-corners``, 3.3 minutes on 8 threads), and the
netlists, DEF, SPEF and every earlier view came out equal byte for byte. The top's sign-off
was run once more on the changed constraint file, with the release bars (25 minutes), and
passed with the same figures as above, IR drop included. The corner check now reads the
shift views too, and its bad input finds 1,164 tables out of order in the three sets::

    view_corners: rugao_tpg: 432 clock-to-output tables, smallest step between corners 0.255 ns; ...
    view_corners: rugao_tpg_shift: 432 clock-to-output tables, smallest step between corners 0.255 ns; ...
    VIEW CORNERS PASS

A weakness found on the way
---------------------------

Reading the routed partition netlist for the scan bad input showed four scan flops whose
data pins are tied low: ``g_ctx[1].fields_r[0]`` to ``[3]``, the four low bits of the epoch
start, which the RTL builds with four zero bits. They and their copies in the next three
context stages and in the fitter, 20 flops a partition, hold 0 after their first load. The
RTL is frozen and they change no output, so they stay, listed in the specification's
section on sizes and margins.

Not run
-------

The partition's sign-off and the set-up results were not run again, since their inputs are
unchanged. The RC correlation stays open as listed in signoff/pending.
