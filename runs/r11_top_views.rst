Top views and the whole merged top (r11)
========================================

This run gave the top its own abstract and timing views for the chip, made the GDS
stream repeatable byte for byte, signed both levels off again on the result, and ran the
kit's DRC and a stricter antenna deck on the whole merged top for the first time. The
layout is run r08's: the rebuild on 8 threads gave the same DEF, netlists and SPEF at both
levels, byte for byte, so run r08's picture of the routed top stands for it. The run built
commit b2c79d2.

.. image:: pictures/r08_rugao_tpg_route.png
   :width: 600

Top views
---------

The top had no LEF and no Liberty, so the chip could only time it flat from its netlist and
SPEF. The top's constraints gained a mode ``abstract`` (``rugao_tpg.abstract.sdc``), which
is the mission mode without the driving cell on the inputs, as the partition's views
already use. ``make top-views`` writes ``rugao_tpg.lef`` and one Liberty file a corner from
the routed top on the partitions' views, each corner in a session of its own, and
``make handoff`` now carries them (33 files). The three corners keep their own delays::

    seg_valid after clk, smallest load and slew    slow 5.071   typ 3.219   fast 2.163 ns
    hit0_valid hold after clk                      slow 2.805   typ 1.791   fast 1.214 ns

The arcs count from the ``clk`` pin, so they include the 3.4 to 3.8 ns of clock insertion
at the slow corner. The LEF reads back as one 6,224.16 x 1,406.16 um block with 309 pins
and 1,202 obstruction shapes, and the three Liberty files read back into the timer. The
timer leaves path exceptions with a through or to point out of the models and warns that
they may read tight. Only the 13 AHB input bits that the slave never reads have no arc.

GDS time stamps
---------------

The first release run of the top on the rebuilt layout stopped in LVS::

    ERROR lvs          11 of 12 items passed, 1456 s
            error inside/tpg_partition: nothing shows that this macro is clean: give its
            SPICE as netlist, or give its gds and sign that off first

Sign-off names each level's GDS by its SHA-256, and the rebuilt partition GDS differed from
the signed-off one only in the time stamps that the stream writes. The stream now writes
none. Read back, the new GDS of each level equals the old one cell for cell and shape for
shape, and two streams of the same DEF give the same bytes. The partition's full sign-off
and then the top's release run were made again on this GDS:

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
     - setup, slow (ns)
     - hold (ns)
     - time
   * - ``tpg_partition``
     - ``make signoff-part-run``, full
     - SIGNOFF PASS, 30 checks
     - +0.850
     - +0.083
     - 24.6 min
   * - ``rugao_tpg``
     - ``signoff run --release``
     - SIGNOFF PASS, 31 checks
     - +0.354
     - +0.079
     - 26.5 min

Power (24.19 and 117.8 mW), cell counts and IR drop equal run r08's. The top's release run
leaves out the kit's extra DRC rules, which ran in run r08's full run on the same layout.

Whole merged top, DRC
---------------------

Sign-off checks the top with the partitions and the kit's SRAMs as black boxes, and run
r09 only looked at windows around its markers. The kit's deck now ran on the whole merged
GDS in deep mode, every table but density, since fill is the chip's. The deck was started
by hand with the options that ``make drc-merged`` (``scripts/drc_merged.py``) gives it, in 6
parts, before the script took its final form; the script itself ran on the whole merged top
only in its bad-input form below. The 37 tables of the main deck found nothing in the
design's cells, and 768 markers inside the kit's 1P SRAM layout, which the script lists
apart::

    table       markers   time (s, 6 parts side by side)
    angle             0   1930
    offgrid         768   1061   every one metal1_pin_Offgrid in RM_IHPSG13_1P_256x48_c2_bm_bist
    nwell             0    765
    cont              0    753
    nbulay            0    669
    (32 more)         0

The off-grid shapes are Metal1 pin shapes of the kit's own SRAM layout, at x = 521.961 um
in the macro, for example, which we cannot change. Sign-off also reads that macro as a
black box. The kit's extra rules (its maximal deck) ran in deep mode, on little more than
one core, and had not finished after 4.5 hours, when we stopped them. They wrote no report,
so they are not part of this result, and ``make drc-merged`` inside ``make signoff`` takes
at least that long. They ran on each partition and on the top with the partitions as black boxes in
run r08's full sign-off, and in run r09's windows.

``make drc-merged-bad`` runs the metal table alone on a copy that carries a 0.1 um wide
Metal2 bar beyond the die's corner, and must fail. It did, in 6.4 minutes on 4 threads,
with nothing else in that table across the whole merged top::

    drc_merged: 1 markers in the design, 0 inside the kit's macros
    drc_merged:   rugao_tpg: M2.a 1
    drc_merged: FAIL 1 markers in the merged GDS

Whole merged top, antennas
--------------------------

The partitions' abstracts carry no antenna values, and the kit's antenna deck passes a gate
on a diode that only a higher metal joins, so a partition pin's gate behind a long top
route could pass both sign-offs. ``make antenna-strict`` (``scripts/antenna_strict.py``)
writes a copy of the kit's deck at run time that counts a diode only on the layers that
already join it, and runs it on the merged GDS. It found nothing, in 38 minutes on one
thread (an earlier run of the same deck by hand peaked at 4.5 GB)::

    antenna_strict: 0 markers
    antenna_strict: PASS

The first attempt ran the whole deck and then could not save its report, because the deck
takes a relative report path from the input's folder. The script failed on the missing
report, as it should, and now passes absolute paths. ``make antenna-strict-bad`` adds one
0.065 um2 gate under a 40 x 40 um Metal1 plate beyond the die's corner, and must fail. It
did, with a marker on every metal layer of the cumulative rule::

    antenna_strict: 7 markers
    antenna_strict:   Ant.b_Metal1 at (-99.50, -99.75)
    ...
    antenna_strict:   Ant.b_TopMetal2 at (-99.50, -99.75)
    antenna_strict: FAIL 7 antenna markers in the merged GDS

Not checked
-----------

Density rules were not run on the merged top, since fill is placed at chip level. The
kit's SRAM layouts are the kit's, and markers inside them are listed but not counted. The
shift mode is not modelled in the top's Liberty.
