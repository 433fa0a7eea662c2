Partition routing and sign-off
==============================

Run r04 took ``tpg_partition`` through the clock tree, hold repair, global and detailed
routing, fill, GDS and its routed views (``make part-route part-gds part-views``, 6
threads), then through the whole sign-off run (``signoff run
signoff/tpg_partition.toml --record``, 24 minutes, most of it in the DRC deck's extra
rules). The verdict was **SIGNOFF PASS** on commit bd8ed19 with the unread fine-time
bits listed under ``[[allow]]``.

Routing first failed
--------------------

With the bands filled to the planned 46%, the placer put the time reconstruction, which
reads all four SRAMs, into the middle band. About 240 nets then crossed each SRAM on the
few tracks above it, and global routing overflowed by 4,619 tracks (583 with a flat
adjustment of 0.1). Fencing each band during global placement to the cells that serve
only its own SRAM (about 405 a band, the write and capture registers among them)
removed the overflow, and detailed routing converged clean in five iterations. The
price is that the bands now hold 13.6 to 15.1% and the column 55.1%, against the plan's
52% each; the outline is to be resized at RTL freeze.

Two more fixes went in: every reset pin that synthesis tied to one constant gets its
own tie cell before placement, since repair had built buffer trees 3 to 10 deep on that
constant and the equivalence proof then ended undecided; and edge pins keep 3 um clear
of the supply straps' via stacks, which had caused six Metal4 shorts.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - bands / column
     - setup WNS, slow (ns)
     - hold, slow / fast (ns)
   * - place
     - 26,011
     - 434,356
     - 12.4 to 13.8 / 53.2 %
     - +0.835
     - -0.305 / -0.120
   * - clock tree
     - 26,682
     - 449,463
     - 13.5 to 15.0 / 54.9 %
     - +0.825
     - +0.253 / +0.100
   * - global route
     - 27,078
     - 452,147
     - 13.6 to 15.1 / 55.1 %
     - +0.812
     - +0.283 / +0.100
   * - routed, extracted
     - 27,078
     - 452,147
     - 13.6 to 15.1 / 55.1 %
     - +0.818
     - +0.205 / +0.083

The sign-off run's own figures, from fresh extraction at every corner:

::

    setup/func/slow_1p08V_125C   0.82656 ns  u_hit_store.g_sram[2].u_sram.u_macro/B_DOUT[7] to u_hit_store.g_capture[2].word_b[7]
    hold/func/fast_1p32V_m40C    0.06236 ns
    clock latency 1.550 ns, skew 0.168 ns, clock slew 53.6 ps at typical
    drop/VDD 0.0606 % (at most 1.5), drop/VSS 0.0554 %
    drc 0 markers (862 rules), lvs 10 of 10, routing 0 violations, antenna 0
    power 24.35 mW on the workload at typical

The clock tree has 807 buffers in 9 levels. Each SRAM's clock pin is within 0.061 to
0.145 ns of its capture registers at the slow corner (limit 0.3 ns). The mutant draw at
this level caught enough to pass, with four survivors: two that cannot change an
output under the minimum reset (described in the testbench notes), one on the window's
+128-tick side that no search reaches, and one on an own tube's next-slot choice that
still needs a better test. The picture is runs/pictures/r04_tpg_partition_route.png.

Not yet run at this level: the per-layer RC correlation with extraction and the stage
margins.
