Partition on its frozen outline, and the set-up results
=======================================================

Run r06 rebuilt ``tpg_partition`` from synthesis to its routed views on the outline fixed
at RTL freeze (``make part-route part-gds part-views``, 8 threads, about 4 minutes), with
the per-layer wire values fitted to extraction and the stage setup margins in the flow.
The partition's RTL is unchanged since run r04. The figures came from the working tree on
top of commit 77a15ca. The outline and the floorplan check were then committed in 10072d4,
and the wire values and stage margins in f18c92a.

Outline
-------

Run r04 had fenced each band to the cells of its own SRAM, which left the 22-row bands at
14% and the column at 55%. The outline is now sized from r04's routed cell area
(452,147 um2): bands of 7 rows, six of them free, and a column of 810.75 um, which gives a
die of 1,506.24 x 997.92 um (1,503,107 um2, against 1,614,244 um2 before).

.. list-table::
   :header-rows: 1

   * - region
     - r04 (routed)
     - r06 placed
     - r06 routed
   * - band 0
     - 15.1%
     - 43.7%
     - 50.7%
   * - band 1
     - 13.6%
     - 43.6%
     - 48.3%
   * - band 2
     - 13.6%
     - 44.3%
     - 48.2%
   * - band 3
     - 15.0%
     - 47.0%
     - 51.6%
   * - column
     - 55.1%
     - 50.1%
     - 52.0%

The first placement of this outline failed the floorplan check on bands 0 and 1, because
the check grew every region by the column's 4.1%; the bands, which take the hold buffers
of the SRAM inputs, grew 9.5% in r04. The check now grows each region by its own measured
share, and passes.

Routed figures (``build/tpg_partition/final.rpt``)::

    cells 27134, 452098 um2 without fill
    setup worst slack slow 0.843 ns
    hold worst slack slow 0.252 ns
    hold worst slack fast 0.084 ns
    router violations 0
    antenna violations 0

Wire values against extraction
------------------------------

The platform's own per-layer values put Metal2 and Metal3 resistance 5.8 and 3.5 times
the extraction's (via resistance folded into the layers) and used one capacitance at
every corner, while sign-off extracts the slow corner at 1.12 times the typical
capacitance. The flow now takes per-layer values fitted by least squares to sign-off's
slow extraction of r04, divided by that scale, and scales them per corner
(``make rc-correlation`` on r06, ``build/checks/rc_correlation/summary.rpt``)::

    nets routed over 50 um: 9530 (678 clock)
    within 10% of extraction, wire capacitance: 40.4%
    within 10% of extraction, with pin capacitance: 63.8%
    sum over these nets: estimated 203.69 pF, extracted 226.12 pF, ratio 0.901
    difference: median +0.015 ns, largest +0.034 ns, limit 0.25 ns, 0 over
    FAIL 40.4% of the nets within 10%, below 90%

.. list-table::
   :header-rows: 1

   * - values
     - nets within 10%, wire / with pins
     - largest slack difference, 200 worst endpoints
   * - the platform's, on r04
     - 35.5% / 59.9%
     - 0.098 ns
   * - fitted and scaled per corner, on r04
     - 41.7% / 65.9%
     - 0.045 ns
   * - fitted and scaled per corner, on r06
     - 40.4% / 63.8%
     - 0.034 ns

The slack result holds. The capacitance result does not, and no per-layer value can
reach it: the error follows the share of coupling capacitance in each net, +14% at
median for nets under 20% coupling and -27% for nets at 40 to 60%, and even values
fitted to the exact routed wires put only 30% of the nets within 10%. The miss stands in
signoff/pending with these figures.

Stage margins
-------------

``make stage-margins`` times every endpoint at placement, clock tree and global route as
the flow saw it, and at sign-off with sign-off's extraction, and checks the margins that
the flow's repair keeps (``SETUP_MARGINS`` in flow/flow.mk)::

    stage      margin  period      from  compared  max all  p99 all   median
    place       0.500    6.0%     given      8778    2.291    0.830    0.035
    cts         0.050    0.6%     given      8778    0.754    0.251   -0.028
    groute      0.050    0.6%     given      8779    0.726    0.369    0.005
    STAGE MARGINS PASS

The basis is the largest loss from the stage to sign-off over the 200 worst sign-off
endpoints; the largest loss over all endpoints (2.3 ns at placement) falls on recovery
checks that keep more than 2 ns at sign-off. On r04 the same statistic gave 0.484,
0.033 and 0.036 ns with the fitted values, which the margins round up. Each is within 8%
of the period (0.665 ns), and no endpoint that meets the placement margin fails at
sign-off.

Sign-off
--------

The whole sign-off run of this database is recorded with the top's first sign-off run
(r08).
