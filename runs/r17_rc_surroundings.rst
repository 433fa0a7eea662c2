Surroundings of the nets, and a spacing rule on long nets (r17)
================================================================

Run r17 first asks what spreads the capacitance of the partition's nets about the per-layer
values, on the routed partition of run r14 with sign-off's slow-corner extraction, and then
lays the partition out once more with one change aimed at the cause: a spacing rule that keeps
the next track free beside every net whose pins span 40 um or more. The change did not raise
the share of nets within 10% of extraction, and it is taken out again.

Commands, on 4 threads for the readings and 8 for the layout:

* ``make rc-surroundings`` (commit 9483a04, about 12 s), on the r14 database and extraction;
* ``make part-groute`` and ``make part-route`` with the rule in the partition's settings
  (commit 619cf90), then ``signoff run signoff/tpg_partition.toml --only parasitics -j 4``
  (74 s), ``make rc-correlation`` and ``make rc-surroundings`` on the new layout, and
  ``signoff run signoff/tpg_partition.toml --only slack -j 4`` (71 s);
* the rule taken out again in commit 2ada23a.

What lies around a net
----------------------

For each net routed over 50 um, ``scripts/rc_surroundings.tcl`` reads every wire of the net
from the database and measures along it: the share covered by metal on the layers below and
above (on 2 um bins, cell pins, rails and the SRAMs' obstructions included), the supply metal
under, over or within two tracks of it (Metal1 rails, the Metal5 straps over the SRAMs, the
TopMetal1 straps and their via pads), the share of its length with a wire of the same layer on
the next track, its vias per 100 um, its layers, and its length over or beside an SRAM. Each
factor is cut into bins, and each bin gives the median of extraction over the per-layer values
on the routed wires, the share within 10% of those values, the share within 10% of the bin's
own median (how far the bin itself spreads), and the share within 10% on the global route
estimate, which the correlation judges.

Excerpt of ``surroundings.rpt`` on run r14, every net over 50 um (9,486) by the share of its
length that has a neighbour on the next track:

========================  =======  ========  ============  ===================  ========
neighbour at one track       nets    median    within 10%    within own median    judged
========================  =======  ========  ============  ===================  ========
under 0.1                   2,980     0.854         27.0%                60.9%     53.1%
0.1 to 0.2                  1,911     0.990         69.3%                71.6%     59.5%
0.2 to 0.4                  2,960     1.165         31.1%                72.7%     32.9%
0.4 to 0.6                  1,287     1.342          0.5%                81.7%     16.3%
0.6 to 0.8                    315     1.461          0.0%                84.1%     15.2%
0.8 and over                   33     1.571          0.0%                87.9%      9.1%
========================  =======  ========  ============  ===================  ========

The 2,275 nets under 10% coupling have no such neighbour. By the mean share of metal crossing
above and below them:

=======================  ======  ========  ============  ===================  ========
metal above and below      nets    median    within 10%    within own median    judged
=======================  ======  ========  ============  ===================  ========
under 0.1                   608     0.756          7.4%                63.0%     35.0%
0.1 to 0.2                  875     0.848         24.7%                67.5%     50.6%
0.2 to 0.3                  697     0.870         28.3%                83.5%     63.0%
0.3 to 0.4                   77     0.909         49.4%                68.8%     57.1%
0.4 to 0.6                   18     1.053         66.7%                77.8%     44.4%
=======================  ======  ========  ============  ===================  ========

The other factors move few nets or no median. Supply metal raises the weakly coupled nets from
0.744 (none) to 0.863 (20 to 40% of the length), but that is mostly the Metal1 rails under
their Metal2 stretches, which the crossing share already counts. Only 63 of them have a supply
strap within two tracks over more than 2% of their length, and only 34 run over an SRAM for
more than 1% of their length (median 0.92 to 1.05). Vias per 100 um give medians of 0.815
to 0.912 in no order, and the number of layers 0.818 to 0.882.

The cause is what runs beside and across each net. A neighbour on the next track over half of
the length takes a net from 0.85 to 1.34 times its per-layer value, and without neighbours the
metal crossing above and below takes it from 0.76 to 0.91. Within each bin of the first factor,
61 to 88% of the nets lie within 10% of the bin's own median, while 32.2% of all the nets lie
within 10% of the per-layer values.
A per-layer value stands for one average surrounding and cannot follow either factor.

The change
----------

Of the two factors, only the neighbour on the next track can be set by the layout. The run gave
the nets whose pins span 40 um or more (99.5% of the signal nets that route over 50 um in run
r14) a rule of 0.5 um spacing on Metal2 to Metal5, which bars the next track (0.22 or 0.28 um
away) and allows the one after. The rule was given at the start of global routing from the tree
of run r14. Because the stamps take in every file of the partition's settings, floorplan,
placement and the tree ran again, and the tree's DEF came out equal to that of run r14.

From ``groute.log`` and the reports::

    spacing: 10548 nets spanning 40 um or more take the rule spaced
    Total           822145        326147           39.67%             0 /  1 / 21
    [INFO GRT-0018] Total wirelength: 2537865 um
    overflow 0 gcell edges
    setup worst slack slow 0.883 ns
    router violations 0

Global route stayed clean and timing kept its margin, so the partition was routed and extracted.

Result
------

Excerpt of ``summary.rpt`` of ``make rc-correlation`` on the new layout::

    nets routed over 50 um: 9511 (748 clock)
    judged on wire capacitance: 31.9%, limit 90%
      reading                           5%     25%  median     75%     95%  within
      global route estimate         -0.366  -0.244  -0.140  -0.024  +0.148  31.9%
      per-layer values on routes    -0.257  -0.135  -0.011  +0.169  +0.356  34.2%
      best per-layer values found on routes (coordinate ascent from 31 starts): 37.7% within 10%
      difference: median +0.008 ns, largest +0.020 ns, limit 0.25 ns, 0 over
    RC CORRELATION FAIL

=========================================  ======================  ====================
partition                                  r14                     r17
=========================================  ======================  ====================
nets over 50 um within 10% (judged)        41.7%                   31.9%
best per-layer values on routed wires      37.5%                   37.7%
largest slack difference, 200 endpoints    -0.048 ns               +0.020 ns
setup / hold, flow's final report          +0.927 / +0.081 ns      +0.897 / +0.073 ns
setup / hold, sign-off's slack check       +0.921 / +0.088 ns      +0.891 / +0.079 ns
global route overflow                      0 (12 tracks over)      0 (21 tracks over)
router violations                          0                       0
global route wire                          2,183,355 um            2,537,865 um
routed wire                                1,614,702 um            1,718,152 um
vias                                       213,490                 237,452
cell area                                  450,470 um2             450,995 um2
utilization, column                        51.9%                   51.9%
utilization, bands                         47.0 to 51.0%           47.5 to 51.1%
outline                                    1,506.24 x 997.92 um    unchanged
=========================================  ======================  ====================

The share fell for two reasons. The router kept the rule on the clock nets, where it took
the place of the tree's own rule, but gave it up on many signal nets: their mean share of
length with a neighbour on the next track went only from 0.242 to 0.175, and spaced nets were
found 0.215 um from their neighbours on Metal4 (the layer's minimum is 0.21 um), which the
router's own check does not report. Secondly, the estimate before routing prices a net under
the rule about 20% lower (for ``_16423_`` 30.9 fF with the rule and 38.4 fF without it), so its
median error went from -7.1% to -14.0%, while the extraction per um of signal wire fell by
5.7%. With the rule taken off the nets in a separate session of the routed database, the same
guides put 47.7% of the nets within 10%, so the fewer neighbours did even out the nets a
little. That reading is not the flow's, and it still misses 90% by far.

The change is not adopted: it lowers the judged share and costs 6.4% more routed wire and 11%
more vias. What is left to try is a rule that the router keeps on signal nets, with an estimate
that prices it as routed, but the crossing metal alone spreads the nets without neighbours
beyond the target.

What was not checked
--------------------

Only sign-off's parasitics and slack checks ran on the new layout. Its GDS, DRC, LVS, power,
timing views and the top level on them were not made, since the change is not kept. After the
rule was taken out, the partition was built again in this build folder from the same settings
as run r14: its DEF equals that of run r14, and ``make rc-correlation`` gives 41.7% again.
The surroundings are measured on 2 um bins, and a net's own wires on the next track count as
neighbours, so the figures of the tables are close but not exact.
