Partition placement
===================

Run r02 took ``tpg_partition`` (three lanes) from synthesis through floorplan, scan
replacement, global placement, chain stitching, repair and detailed placement (``make
part-ci``, 8 threads, 2 min 18 s from an empty build folder, the proof included). The run
built commit 724fd89.

Floorplan
---------

* Die 1,318.08 x 1,224.72 um. Four tiers, each a band of 22 rows (83.16 um) under an
  SRAM slot of 59 rows (223.02 um).
* The four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` sit flush with the west edge in R0, pins
  facing south into their band, at y = 83.16 + 306.18 k um. Rows stop 10 um east of each
  SRAM and 2 um below it.
* The logic column is 622.6 um wide, derived from the netlist: cell area with every flop
  as its scan twin, times 1.06 for placement growth, over 0.443, less the bands' area.
  The factor 0.443 is 52% at the final database with 17.5% growth still to come
  (tree, hold and routing repair).
* Hits, guard copies, ``bx_*`` and ``rst_n`` on the south edge; candidates, ``cfg_*``,
  ``stat_*`` and scan on the north edge over the column; ``clk`` on the east edge at
  mid-height.
* Metal5 straps cross the SRAMs' Metal4 supply pins at a 15.12 um pitch, and TopMetal1
  straps carry the supply pins. Metal5 straps over the column were left out, since they
  blocked the via stacks from the Metal1 rails to TopMetal1.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS, slow, ideal clocks
     - 0.000 / 0.000 ns (worst slack +0.626 ns)
   * - hold worst slack, slow / fast
     - -0.378 / -0.170 ns, at the SRAM inputs; hold is repaired after the clock tree
   * - SRAM read path (R11), slow / fast
     - +0.713 / +5.374 ns
   * - SRAM input hold (R10), slow / fast
     - -0.378 / -0.170 ns
   * - utilization, bands 0 to 3
     - 43.2, 46.7, 44.9, 43.2 %
   * - utilization, column
     - 44.3 %
   * - cell area after placement
     - 435,895 um2
   * - scan chains
     - 936, 936, 936 and 937 flops
   * - equivalence of the placed netlist with the RTL
     - proved (scan_en and scan_mode held at 0)

The read path from each SRAM goes straight into its capture register:

::

    u_hit_store.g_sram[2].u_sram.u_macro/A_DOUT[5]    6.98   6.98 ^
    u_hit_store.g_capture[2].word_a[5]$_DFF_P_/D      0.01   6.99 ^
    clock uncertainty                                 -0.25   8.07

The worst setup endpoints are the store's lane and slot registers at +0.63 ns. With
about 17.5% growth to come, the column and bands should land near 52% each, as the plan
requires. The picture is runs/pictures/r02_tpg_partition_place.png.

Not yet run: the clock tree, hold repair, routing and every sign-off check that needs
them.
