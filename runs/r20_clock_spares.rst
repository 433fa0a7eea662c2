Top clock at its cause, spare cells and the top's placement (r20)
=================================================================

Run r20 collects the working runs behind release 1.1: the analysis of the top's clock tree
of runs r15 and r19, the drawn tree that replaced the builder's long runs, the spare cells of
both levels, and the top's placement settings that the new netlist needed. The runs were
made in working builds of their own, one to four threads each, from the commits named below;
the release run r21 rebuilt everything from one commit.

The top's tree in runs r15 and r19
----------------------------------

``make clock-levels`` counts, for every sink of ``clk``, the cells from the pin by kind. On
the clock-tree databases of both runs (commits 2cd6346 and 85a8e60, same clock script and
settings)::

    run  group      sinks  depth  mean   drawn  pads  gates  branch  repeater  delay  leaf
    r15  registers  5474   19-23  20.29  2.00   3.00  0.88   7.45    3.76      1.07   2.14
    r19  registers  5474   25-29  25.80  2.00   0.00  0.88   7.15    10.34     2.93   2.50

(drawn: the root and the tap; a repeater drives one load more than 60 um away, a delay buffer
one nearer.) The builder's own report for its part read 14 to 18 levels and 3.11 to 3.25 ns in
run r15, 23 to 27 levels and 4.19 to 4.37 ns in run r19.

The six extra levels are the builder's own wire repeaters (+6.6 a path) and delay buffers
(+1.9), on runs that it laid itself across the 6.2 mm north band. The deepest path of run r19
went from the pin up the middle channel to the north band, back down the channel to the south
band and along it, and ended in twelve delay buffers 2 to 10 um apart before a hit port's
register. In run r15 the builder reported that it had joined far clusters in twos to fours
(its message for a deep tree), with runs of 400 to 550 um between branches; in run r19 it did
not, and its runs had a buffer every 200 to 300 um with detours into the channels.

The builder's input was nearly the same in both runs: 5,474 register sinks, spread over x
56 to 5,942 um (standard deviation 1,422 um) in run r15 and 65 to 5,964 um (1,442 um) in run
r19, 5,077 and 5,078 of them in the north band, and the same wire values. The placement had
moved a little, since the partition's views came from another extraction in run r19. The cause
is therefore the builder's own choice between two ways of building a deep tree, which small
moves of the placement flip; nothing in the design or the settings asked for the deeper one.

The drawn tree
--------------

The fix draws every long run in the top's clock script (*Rugao-TPG specification*, section
Clock) and leaves the builder only the registers under each tap. Trials on the run r19
placement (commit 16653e4 and its parent), before the spare cells:

=================================  ===================  ===============  ===================
figure                             r19                  drawn, 300 um    drawn, 800 um
=================================  ===================  ===============  ===================
top's branches at placement (ns)   4.19 to 4.37         3.8 to 4.35      3.0 to 3.55
flat insertion, slow (ns)          3.961 to 4.463       not routed       2.789 to 3.212
flat skew, slow / typ / fast (ns)  0.501 / 0.312 /      not routed       0.423 / 0.268 /
                                   0.227                                 0.177
partitions' means apart (ns)       0.193                not routed       0.017
=================================  ===================  ===============  ===================

(the 800 um trial on flat timing with the flow's own extraction, which is sign-off's.)

Three problems came up and were fixed in the script:

* Pads stacked at one point were spread by legalization and came out up to 0.3 ns late; they
  now stand in a row.
* A target taken anew after each padding round climbed by the pads' overshoot (0.2 ns in the
  ECO); the target is now fixed in the first round.
* On the placement with spare cells, three taps came out about 1 ns late (4.37 to 4.39 ns
  against 2.9 to 3.5): each held a clock gate whose registers spread over up to 3.1 mm of the
  band (the correlator's boundary, relay and arrival gates) or stood 2.4 mm from it (a seam
  gate), and the builder delayed the whole tap to level that gate's own 1.3 to 2.0 ns tree.
  Such gates now move to their register nearest the middle of their registers' box and get a
  run of their own from the hub.

Spare cells
-----------

Both levels carry islands of spare cells (*Rugao-TPG specification*, section Spare cells),
created between global placement and scan stitching:

=================  =======  =======  ============================
partition region   cells    islands  share of the region's area
=================  =======  =======  ============================
hit input          149      1        3.08%
lanes 0, 1, 2      1,513 to 1,607  1 each  0.81 to 0.87%
fitter             1,555    1        0.92%
arbiter            1,883    1        0.49%
history store      10,854   8        1.03% (4 in the bands, 4 in the column)
=================  =======  =======  ============================

==================  =======  =======  =======
top region          cells    islands  share
==================  =======  =======  =======
register file       6,868    5        0.90%
AHB slave (hclk)    111      1        4.78%
correlator          10,859   8        0.99%
late hold           9,732    7        1.05%
sorter              13,424   10       1.42%
hit ports           687      1        0.84%
==================  =======  =======  =======

An island is 2 scan flops, 11 gates and 3 tie cells, 240 um2. The partition has 14 islands
(28 flops, 154 gates, 42 tie cells, 3,353 um2, 0.74% of its cell area), the top 32 (64 flops,
352 gates, 96 tie cells, 7,664 um2, 1.00%). The partition's chains hold 938, 938, 938 and
939 flops, the top's 2,577 to 2,579, with 75 ``hclk`` flops behind chain 0's lockup latch.
On the routed partition the floorplan check holds the column at 52.3% and the bands at 49.5
to 53.3%; its equivalence proof passes with the spare flops as unmatched registers that no
output observes; sign-off's structure, equivalence, rtl and LVS checks passed on the routed
partition and needed no ``[[allow]]`` entry. ``make spares-bad`` breaks four spares of the
clock-tree database and sees each fault reported.

The partition's own tree is built by the builder alone, and it too flips between two ways
of building: with the first rule for island places (the cell nearest each group's centre)
its latency reached 2.269 ns against the partition's budget of 2.2 ns, with the middle cell
of each group 1.802 ns. The second rule was kept because it passed, not because it
removes the cause; this stays a listed weakness.

The top's placement
-------------------

With the spare cells the partition's views changed, and the top's synthesized netlist came
out different in its mapping (37,449 cells against 37,381, with many cell types moved by
tens to hundreds). Its placement at a density of 0.6 had 8% more wire than run r19 (HPWL
3.77 against 3.49 m), and global routing's first pass overflowed by 51,000 tracks against
28,500. Detailed routing took the sorter's nets round the congestion: the routed layout
lost up to 1.1 ns of setup against the global-route estimate, and the ECO left -0.52 ns.
The top with one spare island (not the 32) overflowed by 47,000 tracks, so the spares are
not the cause. Trials, each from the same partition and top netlist:

==========================================  =========  ========  ========  ==========
top setting (commit f70a8ef and earlier)    first      setup     setup     routed
                                            overflow   groute    final     faults
==========================================  =========  ========  ========  ==========
density 0.6, wide gates over 800 um         51,582     -1.149    -0.523    none
density 0.55                                42,758     -0.761    -         -
routability-driven, 0.6                     32,974     -0.132    -         690 edges
routability-driven, 0.55                    31,268     -0.124    -0.184    none
same, builder skew 0.1 ns                   31,520     -0.010    -0.069    none
same, wide gates over 1,500 um              29,923     +0.135    -0.086    163 antennas
same, antennas repaired after routing       29,923     +0.135    -0.086    none
same, global-route margin 0.40 ns           29,923     +0.066    +0.003    none
==========================================  =========  ========  ========  ==========

(slack at the slow corner in ns; the final column after the ECO stage.) The last row is the
release setting. A useful-skew step that padded a whole tap or gate run whose registers
missed setup while their launched paths had slack was tried in the ECO stage and made the
routed setup worse (-0.193 against -0.069 ns), so it was taken out.

What failed or was not checked
------------------------------

* These trials ran on four or six threads; the release run uses eight, which gives another
  layout from the same settings. Its figures are in run r21.
* The partition's tree flips as described above; the top's no longer depends on it.
* The top's setup margin at sign-off is small on this netlist (release figures in run r21).

