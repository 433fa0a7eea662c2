Scan paths through the rebuilding repair (r30)
==============================================

Run r29 found the routed top's chain 5 broken at ``u_sorter.full_seen[0]``: from the clock
tree stage on, the scan input of ``u_sorter.event_drop[0]`` was fed through
``NAND2(NAND2(NOT full_seen[0], net27800), full_seen[0])``, which the top's setup repair had
written anew from nets near by. Run r30 found the mend in working builds of the top on the
flow of commit f1a275e and its changes, each from the same synthesis of the top and the same
partition, with ``FLOW_THREADS=7``.

The failing case
----------------

The flow of commit f1a275e, rebuilt from placement, gives the fault of run r29 again: a walk
back from every scan data pin through buffers and inverters ends at a logic cell once, at
``u_sorter.event_drop[0]``'s scan input, fed by ``remap40558`` (``sg13g2_nand2_1``), on the
netlists of the clock tree stage and of global routing; the placed netlist has none. The
layout is that of run r28 up to global routing (placement -0.982 ns, global routing
+0.366 ns).

Cause and mend
--------------

The top's setup repair may rebuild logic, and at the higher effort it also writes cones anew
from nets near by. A net on a scan path that functional logic also reads is such a cone's
root or leaf like any other, so a repair can replace the buffers and inverters of a scan path
by gates that compute the same value from other nets. The stage that did so is the first
that ran the repair after the long wires were cut, which put two inverters and a buffer on
that branch.

The flow now holds every scan path while setup repair runs where it may rebuild logic (the
top): the nets between each scan input and the flop, latch, port or block that feeds it are
marked not to be touched, and released again for hold repair and the design repairs. Each
stage from placement on checks after saving that every scan input is fed through buffers and
inverters alone, and fails otherwise. ``make scan-paths-bad`` puts an AND gate with a
functional input in front of one scan data pin of the placed partition, and the check names
it.

Builds
------

Slow-corner setup in ns from each stage's report; the last column counts the global
routing tracks over the capacity left after the layer adjustments.

==========================================  ==========  ==========  ==========  ===========
build                                       placement   clock tree  global      tracks over
                                                                    routing
==========================================  ==========  ==========  ==========  ===========
flow of commit f1a275e (run r28's layout)   -0.982      +0.307      +0.366      12,847
paths' cells and nets held, both levels     -2.065      -0.473      overflow
paths' cells and nets held, top only        -2.826      -2.459      stopped
paths' nets held                            -0.763      +0.499      -0.313      13,719
paths' nets held, not at placement          -0.982      +0.298      -0.369      12,745
nets held, shared nets given a driver of    -0.086      +0.416      +0.098      12,977
their own
==========================================  ==========  ==========  ==========  ===========

* The first hold, with the paths' cells held too and the partition holding as well, changed
  the partition's layout and with it its timing views and the top's synthesis; the top's
  global routing then stopped on congestion in the sorter's area (GRT-0116). The
  partition's repair rebuilds no logic, so it now holds nothing, and its final stage gives
  release 1.3's figures again (33,232 cells, 522,542 um2, setup +0.799 ns).
* With the cells held at the top alone, repair could not size the nine buffers of the path
  to ``scan_out[5]``, which carries half the period in mission mode too: -2.46 ns on that
  port, and the register file's counters at -1.43 ns behind it. The build was stopped.
* With the nets alone held, the clock tree stage traced clean, but global routing ended at
  -0.313 ns and detailed routing left 128 violations (98 shorts, most on Metal5 and
  TopMetal1 over the SL3 SRAM's south edge), 1 antenna fault and 6 wiring faults. A further
  router call on the nets of those markers, after their wires were taken out, ended with
  13,589. Of the held nets, 343 also fed functional logic, up to five loads each: the
  rebuilding repair joins functional loads to the scan paths' nets, and a held net then
  holds that logic too. That build also placed 771 more hold buffers on scan paths than the
  flow of f1a275e (3,183 against 2,412 at global routing).
* Leaving placement unheld gave run r28's placement, but global routing ended at -0.369 ns.
* The kept flow (commit 835336c) gives such a shared net's scan loads a copy of its driver
  before each hold, so that every held net serves a chain alone: 18 nets at placement, 292
  at the clock tree stage and 203 at global routing. Global routing ends at +0.098 ns with
  no overflow, 3,485 hold buffers (3,409 in the flow of f1a275e), and every scan input fed
  through buffers and inverters alone at each stage.

Detailed routing of the kept flow
---------------------------------

The kept flow's build did not route clean. Detailed routing came down from 30,973 markers
and ended its first call with 64 and, after the antenna repair, its second with 103; it was
stopped in the third, at 98 to 460 markers a round, with nearly every marker on Metal5 and
TopMetal1 over the SL3 SRAM and in the 20 um under it (x 3,600 to 4,150 um, y 1,275 to
1,350 um). A clean clone of commit 835336c, started as
the release run, was stopped at its detailed routing when that was seen.

One mend of the crowding was tried and is not in the tree. Global routing took half of the
capacity of Metal5 and TopMetal1 away over each late-hold SRAM and 20 um south of it,
since the SRAM grid's Metal5 straps and their vias take tracks that global routing counted
as free. Global routing then ended at -0.441 ns with 18,050 tracks over the adjusted
capacity, and detailed routing stayed at 1,146 markers, still on Metal5 over the SL3 SRAM;
it was stopped.

::

    build (slow-corner setup, ns)       place    clock tree  global route  detailed route
    nets held, own drivers (835336c)    -0.086   +0.416      +0.098        64, 103, stopped
    same, SRAM regions adjusted         -0.086   +0.416      -0.441        1,146 markers

Why the top does not route over the SL3 SRAM
--------------------------------------------

In the routed database of the build with the paths' nets held (128 markers), 208 nets run
on Metal5 over the SL3 SRAM (x 3,562 to 4,159 um, y 1,287 to 1,406 um), where Metal5 is the
only horizontal layer, and the longest dozen each cross its whole width with 620 to 650 um
of Metal5. They join logic in the rows west of the SRAM (x 3,300 to 3,450 um, y 1,280 to
1,400 um) with logic in the rows east of it (x 4,200 to 4,900 um): sorter and correlator
cells, and an SL1 late-hold capture register (``g_late_hold[0].u_late_hold.read_word``) at
x 4,383 um, 1.7 mm east of its own SRAM. The jam thus comes from placement, which puts
connected logic on both sides of the SRAM in the rows beside it; global routing's capacity
there cannot take those wires, and reducing it only spread the overflow.

A strip free of cells under the late-hold SRAMs
-----------------------------------------------

Each late-hold SRAM has 266 signal pins on its south edge, which escape downwards on Metal2
and Metal3, and the rows right under the SL3 SRAM were full. The top's floorplan now keeps a
strip of 10 um under each late-hold SRAM free of cells (commit d7f360b). The working build
of that flow, from the same synthesis:

::

    placement -0.442 ns, clock tree +0.592 ns, global routing -0.145 ns
    (13,968 tracks over the adjusted capacity, 4,585 hold buffers)
    detailed routing: 22 markers after the first call, 2 after the second,
    0 router violations, 0 antenna faults, 0 wiring faults after the third
    scan paths: 4159 buffers and inverters, 4159 nets, none through logic at route

.. image:: pictures/r30_rugao_tpg_route.png
   :width: 600

The routed top of that build, before its ECO: the four partitions in a row, the north band
with the two late-hold SRAMs either side of the centre.

The project's scan check of that routed netlist (``scripts/scan_shift.py`` on its
``route.v``, with the partition's final netlist) traced and shifted all eight chains,
chain 5 included::

    chain 5: scan_in[5] -> scan_out[5], 2918 flops, 2926 bits out unchanged after 2918 cycles: pass
    SCAN SHIFT PASS

On sign-off's extraction the routed top misses setup by 1.363 ns at the slow corner, on the
sorter's match and entry registers (``bx_phase[1]`` to ``u_sorter.search_match[30]``), where
one inverter drives 0.73 pF and its far end sees a 3.13 ns slew. The ECO rounds did not
finish the layout::

    round  start, sign-off's extraction          repair                         routing of the changes
    eco    -1.363 ns, TNS -213.563 ns, 38        +0.032 ns on estimates, 2,494  8,796 nets again, 91 markers
           capacitance, slew or fanout misses    buffers, 181 hold buffers      left
    eco2   -0.445 ns, hold +0.041 ns, 5 misses   (repaired again)               8,281 nets again, 2,125
                                                                                markers, 14 antenna and
                                                                                35 wiring faults

The final stage stopped on those faults (``final: 2125 router violations, 14 antenna
violations, 35 wiring faults``). Each round rerouted about 8,000 nets, so the second round
began from a routing that was not clean and its changes broke it further.

What failed or was not checked
------------------------------

* No build with the mend has a finished layout of the top, so there is no sign-off,
  hand-off or release of main's top. Release 1.3 (commit 9d5b134) stays the last finished
  layout.
* The counts of tracks over the adjusted capacity are the global router's own, not a
  measure of detailed routing.
* The scan check ran on the routed netlist of the strip build, not on a final netlist, since
  none was written; the partition's chains shifted on its final netlist (``make
  scan-shift-part-routed``, 1,001 to 1,002 flops each).
* The working builds ran in worktrees beside the repository, each from the same synthesis;
  no clean clone reached the end. Sign-off did not run on any of them.
* ``make scan-paths-bad`` ran once on the placed partition and failed as it must (``scan
  path: ... is fed through scan_paths_bad_and (sg13g2_and2_1)``). The rest of ``make
  checks-bad`` did not run.
