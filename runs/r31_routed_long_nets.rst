Routed long nets of the top and the vias that the estimates miss (r31)
======================================================================

Run r30's top with the SRAM pin strip (commit d7f360b) routes clean, but misses setup by
1.363 ns on sign-off's extraction against -0.145 ns at global routing. Run r31 looked for the
cause in that layout and tried changes to global routing and the ECO in working builds, each
from the same synthesis of the top and the same partition (release 1.3's, unchanged in every
build: 33,232 cells, setup +0.799 ns). None of them gave a better finished layout, so none is
in the tree, and main's flow is that of run r30.

Cause
-----

On the routed layout (timed on the slow RC corner's extraction), 502 endpoints fail. On 494
of their worst paths one net has over 0.3 ns of wire delay, and 26 nets carry all of these
worst wires. All are long: 843 um to 5,234 um of routed wire. The worst,
``_16989_``, is driven by ``remap34721`` (``sg13g2_inv_4``):

=====================================  ==================  ==================
figure                                 global routing      routed, extracted
=====================================  ==================  ==================
length                                 2,314 um (HPWL)     2,810 um
capacitance                            0.557 pF            0.732 pF
delay of inverter and next gate        1.37 ns             2.69 ns
slack of the worst path through it     +0.678 ns           -1.363 ns
=====================================  ==================  ==================

Its resistance on the extraction is 5.41 kohm, where 2,810 um of wire at the per-layer
values give 1.24 kohm. The rest is vias: the router took the net through 110 Via4, 62 Via3
and 32 Via2 cuts, at 20 ohm each from the technology LEF, as it stepped between Metal5
tracks and down to Metal3 on its way through the crowded band under the SL3 SRAM. Over the
whole routed top, nets of 500 to 1,000 um have a median of 3.7 vias every 100 um (90th
percentile 7.6), and nets of 1 to 2 mm 5.5 (9.2), which is 74 to 110 ohm of vias against
44 ohm of wire every 100 um. The estimates see only the layer changes of global routing:
with 20 ohm on each via layer in the estimates, the worst slack at global routing moved by
8 ps.

The long nets are made by setup repair after design repair has cut every wire over 800 um.
At the clock tree stage ``remap34721`` stood at x = 4,345 um, half-way; at global routing
setup repair moved it next to its driver at x = 5,220 um, 2.2 mm from its loads, and took
out 1,175 buffers. 253 nets have a half-perimeter over 1 mm at the end of global routing.

Trials
------

Setup at global routing is the stage's report after hold repair. Markers are the detailed
router's.

=====================================================  ===========  =========  ==================
change at global routing                               setup        cells      routed
=====================================================  ===========  =========  ==================
none (run r30, commit d7f360b)                         -0.145 ns    63,700     clean, -1.363 ns
cut at 800 um again after setup repair, then setup     -4.545 ns    64,650     not routed
repair keeping buffers and cells in place
the same at 500 um                                     -0.174 ns    70,475     2,064 markers
setup repair keeping buffers (with or without cell     -3.674 ns    63,060     not routed
moves)
the same, with buf_1 and buf_2 kept out of the cuts    -0.997 ns    62,967     not routed
=====================================================  ===========  =========  ==================

- Design repair cuts long wires with the smallest buffer that meets the limits (1,265
  ``sg13g2_buf_1`` of 1,531 cuts), which leaves the worst path at -5.5 ns. Setup repair mends
  that by taking the cuts out again; when it may not, it ends far short, and twice it took
  its own changes back as worse than its start.
- At 500 um the second cut leaves 5 nets over 1 mm, but adds 6,800 cells, and the detailed
  router could not close under the SL3 SRAM (x = 3,600 to 4,200 um, y = 1,100 to 1,300 um):
  365 markers after its first start, 2,064 after the antenna round. That unfinished routing
  reads -1.176 ns on extraction, where the wire of the worst net is 0.44 ns; it is not a
  result.

ECO rounds on run r30's routed layout:

- Setup repair changing only cells of failing paths, one step at a time, and moving none: it
  resized 131 cells and added no buffer, ended at -0.490 ns on the repair's own timing, routed
  1,495 nets again and left 16 markers, 15 of them Metal5 shorts over the SL3 SRAM. Run r30's unbounded round
  reached -0.445 ns with 8,796 nets and 91 markers.
- Run r30's first ECO result (91 markers): the wires of the 89 nets named by the markers
  were destroyed and routed again. The router's count rose to between 1,600 and 3,100 over
  its first iterations and the run was stopped.

What failed or was not run
--------------------------

- No layout of this run finished. There is no sign-off of either level, no hand-off, no
  release 1.4 and no tag. Main's top is not released; the last finished layout is release
  1.3 (commit 9d5b134), which still has both faults of its sent list.
- Two trials started last (density 0.58, and a pin strip of 20 um, each with the 500 um
  second cut) were stopped before global routing ended, to land within the session; they
  have no figures.
- The band under the SL3 SRAM is where routing fails in every build of runs r30 and r31:
  the logic between the sorter at the centre and the east end of the north band crosses it,
  beside the SRAM's 266 pins. The next step is to bound that traffic at placement, and to
  keep the long nets cut at a buffer size that timing repair can keep, rather than to raise
  margins.
