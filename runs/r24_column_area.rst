Partition column area against its utilization target (r24)
==========================================================

Since the mends after release 1.1 the partition's logic column holds 60.5% after routing
(run r22), where the requirements ask for 52% and the floorplan check takes 46 to 58%. The
outline is locked, so the column can only come down by holding less cell area: about 4% of
it, some 20,000 um2. Run r24 looked for that area in the flow's settings. Each trial took the
sources of commit a55d2ae (the layout of run r22) through global routing of the partition
alone, in a working build of its own on four threads, and none was adopted.

.. image:: pictures/r24_tpg_partition_place.png
   :width: 350

The picture is trial C at placement: the four SRAMs with their bands on the left and the
column of 810 um on the right, which holds all but about 33,000 um2 of the cell area.

Where the area is
-----------------

On the routed partition of run r22 (522,542 um2 of standard cells):

================================================  =========  ==========  =======
cells                                             count      um2         share
================================================  =========  ==========  =======
scan flops with reset (``sg13g2_sdfrbpq``)        4,007      254,511     48.7%
buffers, logic and clock tree                     4,128      40,878      7.8%
inverters                                         5,389      30,268      5.8%
tie cells                                         1,447      10,502      2.0%
other logic                                       18,261     186,382     35.7%
================================================  =========  ==========  =======

The flops are the function's registers, all scan flops. Most buffers answer the library's
fanout limit of 8 and its slew limit (the clock tree alone has 1,032 buffers for 4,015
sinks), and the flops without a reset need tie cells for their reset pins, eight loads a
cell.

Trials
------

* **A, placement leaves the netlist alone.** Timing-driven global placement normally buffers
  and sizes as it goes and keeps what it added (22,205 um2 in run r22).
  With ``-keep_resize_below_overflow 0`` it added nothing, and the placement's
  ``repair_design`` then inserted 2,083 buffers in 1,063 nets for 87 fanout, 33 slew and 21
  capacitance violations, so the placed area came out 0.5% larger (500,279 um2). The
  clock tree then reached 2.257 ns at the slow corner over its budget of 2.2 ns and the stage
  stopped.
* **B, synthesis aimed at area.** 46 cells and 1,146 um2 fewer after synthesis; 60.2% at
  global routing.
* **C, area recovery in setup repair.** ``repair_timing -recover_power 100``, keeping the
  logic and pins, after setup repair at placement and at global routing. It took out 105
  buffers, put in 53 and sized 1,700 cells down: 59.5% at global routing, with setup slack
  down from +0.809 to +0.512 ns.

.. list-table:: The partition at global routing (slow corner setup, fast corner hold)
   :header-rows: 1

   * - run
     - cells
     - cell area (um2)
     - column / bands
     - setup / hold (ns)
   * - r22 (commit db7d7ec)
     - 33,232
     - 522,542
     - 60.5% / 50.4 to 53.8%
     - +0.809 / +0.101
   * - A (stopped at the clock tree)
     - 31,166 placed
     - 500,279 placed
     - 58.1% placed (57.9% in r22)
     - +0.807 placed
   * - B
     - 32,484
     - 519,279
     - 60.2% / 50.3 to 53.6%
     - +0.781 / +0.100
   * - C
     - 32,152
     - 513,889
     - 59.5% / 48.9 to 53.3%
     - +0.512 / +0.100

Outcome
-------

No setting brings the column under 58%. The best (C) gives back 1 point of the 2.5 needed
and 0.3 ns of slack. The rest of the area is the registers and the buffers that the
library's limits call for, so the miss stays open in signoff/pending, and the release run
r23 keeps the layout of run r22. Neither the routed stages, the top nor sign-off were run
on these trials.

Equivalence check on bad copies
-------------------------------

In run r22 the partition's bad copy for the equivalence check (the netlist's first AND gate
made an OR gate) ended undecided after 1,628 s rather than different. It counted as
rejected, since only a proof that passes counts as passing, but it did not show that the
proof finds a fault. On the same placed netlist the first NAND gate made a NOR gate was
found different at ``cand_valid`` in 75 s, so ``make part-equiv-bad`` now runs that copy
too and demands that its proof finds the difference. The top's copy must now find its
difference as well, as it did in run r22. The demand was seen to fail on the r22 log of the AND copy, which
stays in the check as before. With the new rule in the working build of run r22 (``make
part-equiv-bad``, 1,729 s, exit 0) the proof found the NAND copy different and again left
the AND copy undecided, at 1,665 s of its budget. The top's copy was not run again.
