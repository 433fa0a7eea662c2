Top routing, first attempt
==========================

Run r05 took ``rugao_tpg`` through the clock tree, hold repair, global routing and
detailed routing, with the four partitions from their routed views (6 threads, 5 min 11 s
from synthesis to the routed database). It did not finish clean. The run built commit
07f6d26.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - setup TNS slow (ns)
     - hold WNS slow / fast (ns)
   * - place
     - +0.107
     - 0
     - +0.281 / +0.086
   * - clock tree
     - +0.047
     - 0
     - +0.217 / +0.100
   * - global route
     - +0.210
     - 0
     - +0.306 / +0.101
   * - routed, extracted
     - -0.373
     - -1.088
     - +0.201 / +0.081

What failed:

* Six Metal4 shorts at the die edge between port pins and VSS (``hit0_data[23]``,
  ``hit1_data[13]``, ``hit2_data[11]``, ``seg_data[25]``, ``seg_data[35]``,
  ``seg_data[50]``). The grid drops a via stack from the edge rail to each TopMetal1 strap
  under a pin slot; the pins must keep clear of the straps, as in the partition.
* Setup misses by 0.373 ns after extraction, against +0.210 ns at global route; no repair
  runs after detailed routing yet.
* The builder's trunk reaches the partitions' clock pins at 2.4 to 2.75 ns at the slow
  corner, so the partitions' flops and the top's flops land near 4 to 4.4 ns, close to the
  5.1 ns budget. The SL3 late-hold SRAM's clock pin is 0.372 ns from its capture
  registers, over the plan's 0.3 ns. The plan's hand-built trunk up the centre channel is
  still to do.

Global routing had no overflow, 741 diodes sit at the partitions' inputs and the
router's antenna check found nothing, but the partition abstract carries no antenna
values, so that figure is incomplete. The whole sign-off run of the top was not started.
The picture is runs/pictures/r05_rugao_tpg_route.png.
