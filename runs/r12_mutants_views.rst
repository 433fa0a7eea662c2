Surviving mutants and the views' corners (r12)
==============================================

The top's mutant draw had passed its bars in runs r08 to r11 with four survivors that no
record answered. This run extends three cases so that each of them is caught, adds a check
that every timing view keeps its own corner's delays, and signs both levels off again with
the new cases. The kit's whole DRC deck, its extra rules included, finished on the merged
top for the first time. The RTL, the constraints and the layout are unchanged since run
r11, so run r08's picture of the routed top stands for this run too. The run built commit
e76791b, and the orbit case's goal followed in 64f04b2.

.. image:: pictures/r08_rugao_tpg_route.png
   :width: 600

Surviving mutants
-----------------

Each survivor was read against the RTL, a case was extended to reach it, and the mutant was
run against the new case before the whole draw was run again.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no case caught it
     - addition
   * - 6
     - the wrapped branch of the age test of ``u_part2``'s guard decoder stuck at 0
     - the hits of crossing 3,563 that reach the pins after the wrap all lay away from the
       seams, so no guard copy aged across the wrap
     - ``orbit``: hits of crossing 3,563 after the wrap on both sides of each seam
   * - 7
     - bit 0 of list slot 1's address always joins the SL1 removal address of the even
       partition's replacement
     - every removal found its entry in slot 1, or with no other write of the row beside it
     - ``replace``: in each partition, a first candidate found in slot 2 with two other
       writes of its row in slots 0 and 1, on bins of the other parity
   * - 23
     - port 1's in-flight pair left out of the count of in-flight pairs in the sorter
     - no in-flight pair from partition 1 entered the sorter in the cycle of a look-up pair,
       whose place follows that count
     - ``pairs``: three times for each partition, an in-flight pair whose second candidate
       comes from it in the cycle of a look-up pair
   * - 94
     - SL3's release slot cleared instead of shifted at the end of phase 2
     - SL3 had a discarded release one cycle after the choice only, and SL1 two cycles after
     - ``replace``: discarded releases one and two cycles after the choice in both
       superlayers

The generator's goals hold each addition to what it must reach (a guard copy aged across
the wrap in every partition, the sorter event in each partition, the slot of the found
entry, the cycle of each discarded release), so a later change of the cases cannot drop one
without the generator failing. With the seam hits of ``orbit`` left out, its new goal is
missed as it should be. The first lines of each mutant's failing run
(``signoff run signoff/rugao_tpg.toml --only lock,design,bench,coverage,mutants``)::

    6   BENCH FAIL: GUARD_ACCEPTED[2] reads 73 (00000049), expected 74 (0000004a)
    7   BENCH FAIL: cycle 1306: expected valid 0 first 1 data 0000000000000000,
                    seen valid 1 first 1 data 42a08828a0600200
    23  BENCH FAIL: cycle 1610: expected valid 1 first 0 data c2c0c230a2000280,
                    seen valid 0 first 0 data 0000000000000000
    94  BENCH FAIL: cycle 781: expected valid 0 first 1 data 0000000000000000,
                    seen valid 1 first 1 data 92902e28a0600000

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - top's mutants, all / control logic
     - 86.7% / 95%
     - 96.7% / 100%
   * - partition's mutants, all / control logic
     - 93.3% / 100%
     - 93.3% / 100%
   * - top's lines / branches
     - 99.05% / 97.06%
     - 99.05% / 97.06%
   * - RTL simulation of the ten runs
     - 6.2 s
     - 6.5 s

Three survivors are left, one in the top's draw (18) and two in the partition's (8, 28).
No stimulus at the pins reaches them. *Top-level testbench*, section Surviving mutants,
gives the reasoning for each.

Views by corner
---------------

A timing view written with several corners loaded takes the slow corner's clock-to-output,
so a fast view would hide hold misses at the level above. The flow already writes one
corner a session. ``make view-corners`` now reads both levels' three Liberty files and fails
unless the smallest and the largest value of every clock-to-output table rise from the fast
to the typical to the slow view. It is part of ``make signoff``::

    view_corners: tpg_partition: 300 clock-to-output tables, smallest step between corners
        0.416 ns; largest slow arc stat_hit_filtered cell_rise: fast 1.988, typ 2.987,
        slow 4.632 ns
    view_corners: rugao_tpg: 432 clock-to-output tables, smallest step between corners
        0.255 ns; largest slow arc scan_out[6] cell_rise: fast 3.364, typ 4.849, slow 7.380 ns
    VIEW CORNERS PASS

``make view-corners-bad`` reads each block's slow view in place of its fast one, and fails
as it must::

    view_corners: tpg_partition: cand_data[0] cell_fall not ordered fast < typ < slow:
        2.063, 1.314, 2.063 ns
    view_corners: 732 clock-to-output tables out of corner order
    VIEW CORNERS FAIL

Equivalence of the top
----------------------

Sign-off's comparison of the synthesized top with its RTL passes, but says of two
registers that it did not prove them::

    PASS  rtl          7 of 7 items passed, 1276 s
            note: not a full proof: 2 of 17693 compare points rest on 20000 random
            cycles (u_sorter.drop_backlog[1], u_sorter.drop_backlog[2])

That note stood in runs r08 to r11 too and was not recorded. The project's own proof now
covers the top as ``make top-equiv``: the synthesized netlist against the reference that
synthesis writes from the same RTL, both clocks, both resets, mission mode, with the
partitions and the SRAMs compared at their pins. It proves the two levels equal, the
sorter's drop backlog included::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants:
    scan_en=0, scan_mode=0; ... control_rule: off (glitches on clocks and resets are not
    looked for); boxes, compared at their pins alone: 6

With two clocks the proof does not look for glitches on clocks and resets, which sign-off's
crossing check covers. ``make top-equiv-bad`` and ``make part-equiv-bad`` turn the first
``sg13g2_and2_1`` of each netlist into ``sg13g2_or2_1`` and fail as they must::

    top:        Found difference for PO: g_late_hold[1].u_late_hold.u_sram.u_macro.A_ADDR[3]
                Verdict: NOT-EQUIVALENT (exit 1)
    partition:  diagnosis: suspect: u_hit_store.access_valid_snap_q[0]$_DFF_P_ ...
                Verdict: NOT-EQUIVALENT (exit 1)

Both make changes touch the flow's rules, so both levels were rebuilt from synthesis
(``make top-gds top-views part-equiv-bad top-equiv-bad view-corners``, 8 threads, 7.8
minutes). Both netlists, DEF, GDS and SPEF files and the partition's views came out equal
to run r11's byte for byte, so the sign-off runs below stand for the rebuilt layout.

Sign-off of both levels
-----------------------

Both levels were signed off again with the new cases, the partition in a whole run and the
top with the release bars (``signoff run signoff/tpg_partition.toml -j 8``, 32 minutes;
``signoff run signoff/rugao_tpg.toml --release -j 8``, 34 minutes)::

    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rugao_tpg: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  gatesim      20 of 20 items passed, 730 s
    PASS  mutants      2 of 2 items passed, 1714 s
            note: survivor 18 (all): rtl/synchronizer.sv:13: u_register_file.u_req_sync.stage1
            is never reset

Every other figure equals run r11's: setup +0.850 and +0.354 ns at the slow corner, hold
+0.083 and +0.079 ns at the fast corner, IR drop 0.051% and 0.065%, power 24.19 and
117.8 mW, no router, DRC or LVS fault at either level.

Whole merged top, extra rules
-----------------------------

Run r11 had stopped the kit's extra rules on the merged top after 4.5 hours, unfinished.
This time ``make drc-merged`` (4 threads, beside the other runs) was left to finish. The
extra rules ran on one core for 16,131 s and the whole run took 4 hours 29 minutes, at
8.0 GB::

    Number of DRC errors for maximum rule set: 0
    drc_merged: 0 markers in the design, 768 inside the kit's macros
    drc_merged:   kit macro RM_IHPSG13_1P_256x48_c2_bm_bist: metal1_pin_Offgrid 768
    drc_merged: PASS

Every table but density (fill is the chip's) and all 292 extra rules therefore pass on the
merged top. The 768 off-grid Metal1 pin shapes are those of run r11, inside the kit's own
SRAM layout. The merged DRC ran on run r11's GDS, which the rebuild above reproduced byte
for byte.
