Top layout on the frozen partition
==================================

Run r07 took ``rugao_tpg`` to a routed database on the frozen partition (1,506.24 x
997.92 um), with the scan chains through the partitions, a hand-built clock trunk and the
per-layer values fitted to extraction. It was judged stage by stage; each attempt below
changed one cause that the reports named. Attempts a to e ran on the RTL of commit
77a15ca, f and g on the RTL with the write lists (commit 2ee5577), which has 17% more
cells at the top (37,460 after synthesis, 5,205 flops). The flow of every attempt came
from the working tree. That of attempts a to e was then committed in commits 10072d4 to
e41d052, and the north band of 96 rows from attempt g in 73e7e8b.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - a
     - late-hold SRAMs at the two ends, as planned; die 6,224 um wide
     - setup -1.199 ns at placement (TNS -221.8 ns): the look-up result crosses 3 mm to
       the sorter
   * - b
     - SRAMs 300 um either side of the centre, north band 72 rows
     - placed setup +0.45 ns; global routing overflowed under the SRAMs (6,278 crowded
       places)
   * - c
     - SRAMs 450 um from the centre, north band 80 rows, density 0.6
     - 1,260 crowded places in the north band and 77 edges over their free tracks in the
       centre channel, which the placer had filled with correlator logic
   * - d
     - Metal2 and Metal3 reserve 0.5 and 0.3 in global routing
     - north band down to 163 crowded places; the channel still full
   * - e
     - soft placement blockages over the channels
     - no overflow; routed with 0 violations, setup +0.398 ns slow, hold +0.080 ns fast
   * - f
     - the write-list RTL, same floorplan
     - global routing overflowed again beside the SL1 SRAM (3,200 crowded places), at
       densities 0.5 and 0.6
   * - g
     - north band 96 rows
     - no overflow; setup -1.04 ns at global route on the seam-duplicate compare, -0.34 ns
       after the clock tree from the east partition's status pins to the register file

Attempt e's routed report (old RTL)::

    cells 41471, 644698 um2 without fill
    setup worst slack slow 0.398 ns
    hold worst slack fast 0.080 ns
    clock slow capture minus SRAM 0.207 ns, g_late_hold[0].u_late_hold.u_sram.u_macro
    clock slow capture minus SRAM 0.232 ns, g_late_hold[1].u_late_hold.u_sram.u_macro
    router violations 0
    antenna violations 0

Attempt g's two misses are long wires that one register cannot span: the east partition's
candidates travel 3 mm to the correlator and its status pulses 5 mm to the register file.
The RTL now passes candidates through a second boundary register and the status pulses
through a register at the top (one more cycle of latency, 35 of the 36 allowed); run r08
has the result.

Clock tree
----------

The builder, left to itself in the first session's run r05, put the partitions' clock pins
2.4 to 2.75 ns from the pin and the late-hold SRAMs on the partitions' macro tree. The
clock is now built in two parts: a chain of buffers to each partition's east-edge pin,
and the builder's tree for the top's own registers under a tap buffer, both padded at
their root until their mean latencies meet.

.. list-table::
   :header-rows: 1

   * - tree for the top's registers
     - levels
     - latency at the slow corner
   * - builder on the top tap, clock gates' nets listed separately
     - 18
     - 3.37 to 5.65 ns: gated branches 1.2 ns behind
   * - builder from the pin, density 0.5
     - 29
     - 4.45 to 4.62 ns
   * - builder from the pin, density 0.6
     - 18
     - 2.9 to 3.1 ns (old RTL)
   * - builder from the pin, write-list RTL
     - 29
     - 4.1 to 4.3 ns
   * - three levels of sink clusters up to 200 um across
     - 21
     - 3.3 to 3.4 ns

The long trees are chains of fan-out-one buffers: the builder splits the top's two long,
thin bands level by level. Clustering the sinks in three levels first removes eight of
them. Buffer spacing options (250 and 400 um) changed nothing.

Each late-hold SRAM's clock buffer was first fed a fixed number of levels above the leaf
of its capture registers. Three levels put one SRAM 0.4 ns early, and two levels put the
other 0.66 ns late in another placement, over the 0.3 ns that the plan allows. The script
now tries one to five levels on the placed tree and keeps the nearest: 0.032 and 0.121 ns
in the clustering run above.

What was not checked here
-------------------------

The whole sign-off of the top, flat timing and the insertion check run on r08.
