Top placement
=============

Runs r03a and r03b placed ``rugao_tpg`` with the four partitions as hard blocks, each
read from the views of the placed partition of r02 (LEF abstract and slow, typical and
fast timing views written in a session a corner). Run r03b built commit 724fd89. Run r03a
came from the working tree before that commit, without the setup repair after global
placement.

Floorplan
---------

* Die 5,471.52 x 1,610.28 um. The partitions sit in a row at x = 39.84 + 1,357.92 k um
  in R0, with channels of 39.84 um.
* A south band of 83.16 um holds the hit ports and the crossing counter, under the
  hit pins of each partition. A north band of 302.4 um holds the correlator, the sorter
  under the segment pins at the north centre, and the AHB-Lite slave and register file
  at the west end, beside the AHB pins on the west edge.
* The two ``RM_IHPSG13_1P_256x48_c2_bm_bist`` sit flush with the north edge with pins
  facing south, SL1's at the west end (x = 39.84 um) and SL3's at the east end
  (x = 4,835.2 um).
* TopMetal2 straps, 4 um wide at a 60.48 um pitch, carry the supply only and join the
  partitions' TopMetal1 pins.

r03a: setup missed
------------------

The first placement missed setup by 1.353 ns (TNS -6.2 ns). The failing endpoints were
the recovery checks of the top's reset tree and a few long wires across the 5.5 mm die,
which global placement leaves unbuffered. The fix was a setup repair after global
placement, before detailed placement.

r03b: setup met
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - r03a
     - r03b
   * - setup WNS / TNS, slow, ideal clocks
     - -1.353 / -6.217 ns
     - 0.000 / 0.000 ns (worst +0.268 ns)
   * - hold worst slack, slow / fast
     - +0.300 / +0.093 ns
     - +0.292 / +0.090 ns
   * - late-hold SRAM read path, slow / fast
     -
     - +0.485 / +4.948 ns
   * - late-hold SRAM input hold, slow / fast
     -
     - +0.675 / +0.405 ns
   * - utilization, south band / channels / north band
     -
     - 6.9 / 4.4 / 37.9 %

The worst endpoints of r03b are the upper bits of the 32-bit counters in the register
file and the sorter's entries:

::

    u_register_file.g_counter[15].value[30]/D    7.71    7.44    0.27 (MET)
    u_sorter.g_entry[7].word[50]/D               7.69    7.24    0.45 (MET)
    g_late_hold[0].u_late_hold.read_word[29]/D   7.61    7.12    0.49 (MET)

The picture is runs/pictures/r03_rugao_tpg_place.png. The scan chains of the top (seven
``clk`` chains of 649 or 650 flops and one ``hclk`` chain of 73) do not yet include the
partitions' chains, which the RTL ties off at the top; joining them is open. Timing
inside the partitions is not part of these figures, which come from the partition's
timing views.
