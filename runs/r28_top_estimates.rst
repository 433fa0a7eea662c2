Top of the two-lane sent list: estimates, long wires and two ECO rounds (r28)
=============================================================================

Run r27 left the top of the two-lane sent list (RTL of commit e858abd) routed with no violation
but 2.166 ns short of setup on sign-off's extraction, and 1.567 ns short after its ECO. Run
r28 found the cause in the flow's wire estimates, mended the flow of the top, and closed the
top in a working build: setup +0.050 ns, hold +0.096 ns, no router, antenna or electrical
violation. The RTL and the partition did not change. The release run r29 rebuilt this layout
from a clean checkout, where both levels gave SIGNOFF PASS but one scan chain of the routed
top did not trace (run r29), so it was not released.

.. image:: pictures/r28_rugao_tpg_route.png
   :width: 600

The routed top of the working build that closed (the flow of commit 6bd3896), after both ECO
rounds.

Failing case
------------

The flow of run r27 (commit d9e8854 on this machine, 8 threads) gave the same figures as
r27's last build, stage for stage: placement -1.228 ns, clock tree +0.343 ns, global routing
+0.352 ns, routed -2.166 ns (TNS -438.8 ns) on sign-off's slow extraction. Laypnr's own
report of the failing registers, on the routed database with that extraction, gave the worst
path (correlator's look-up slot to the SL1 SRAM's data pins) 6.70 ns of buffer delay over 3.3
mm of wire for 0.96 mm of distance, against 0.76 ns of logic. On it an inv_1 drove
``_24562_``, 1,380 um routed along the south edge of the SL3 SRAM, at 0.361 pF and 2.25 ns of
slew. Global routing had given that net 1,188 um and 0.164 pF.

Cause
-----

The wire lengths held: the routed length of that net was 16% over its global route, and of
the 888 nets on the failing paths most were within a few percent. The capacitance per
micron did not. With every net's estimate from global routing and sign-off's slow extraction
loaded in one session:

=============================================  ======  ==============  ========  ==========
nets (HPWL), estimate                          nets    sum, extracted  median    10 to 90%
                                                       over estimate
=============================================  ======  ==============  ========  ==========
signal over 300 um, per-layer values           4,060   1.555           1.586     1.05-1.94
signal over 1,000 um, per-layer values         611     1.580           1.642     1.13-1.99
clock, per-layer values                        2,325   1.012           0.897     0.68-1.18
signal over 300 um, extraction rules           4,060   1.159           1.143     0.95-1.30
clock, extraction rules                        2,303   1.070           1.044     0.92-1.17
signal over 300 um, rules at the slow scale    4,060   1.035           1.021     0.85-1.16
=============================================  ======  ==============  ========  ==========

Along the north band the ratio on per-layer values ran from 0.9 at its ends to 1.64 to 1.68
between x = 3,000 and 4,800 um, around the SL3 SRAM and the sorter: the per-layer values were
fitted on the routed partition (run r04), whose wires have fewer neighbours. Repair at
placement and global routing therefore sized and buffered the long nets of the top's
crowded band for 60% less load than they carry, and the ECO's own estimates of the nets it
routed again read as low, so its repair stopped at -0.279 ns on its own view while the
result read -1.567 ns.

Fixes
-----

Each in the flow of the top (commit 6bd3896; tools hook in commit 0b01156):

* Wires are estimated from the extraction rules that sign-off's extractor reads, neighbours
  and crowding included (``estimate_from_rules``), at their nominal values.
* Repair cuts every wire over 800 um at placement and at global routing
  (``max_wire_length``). With true estimates, nets of 0.57 and 0.64 pF across the band had kept
  one driver each, 0.7 and 0.8 ns of wire delay.
* The ECO takes two rounds: the first from the routed layout, the second on sign-off's
  extraction of the first round's result. The clock is balanced in the first round only.
* The ECO's routing gets the antenna repair of the first routing, and its design repair keeps
  a fifth of each slew limit in hand.
* Where the clock root drives more than the kit's fanout limit, the first ECO round moves the
  south runs onto a feed beside the root before it balances the tree. With a fourth group of
  south registers the root drove nine pins (the flow's final report counted it as its one
  electrical violation).

Builds
------

All on the RTL of e858abd and the partition views of release 1.3 (the partition's final DEF
was byte for byte the same in every build).

==========================================  ==========  ==========  ==========  ==========  =================
build                                       placement   global      routed      final       notes
                                                        routing
==========================================  ==========  ==========  ==========  ==========  =================
flow of run r27                             -1.228      +0.352      -2.166      (-1.567,    1,102 hold buffers
                                                                                r27)
estimates from the rules                    -0.285      -0.832      -1.036      -0.038      2,860 hold buffers;
                                                                                            1 antenna fault
same, wires cut at 800 um                   -0.982      +0.366      -0.447      -0.170      1,966 hold buffers;
                                                                                            root fanout 9
same, rules at the slow scale               -2.225      -0.970      stopped                 2,078 hold buffers
rules at the slow scale, no cut             +0.047      -0.580      stopped                 3,017 hold buffers
wires cut, root feed in the clock builder   -0.982      +0.194      61 router               2,953 hold buffers;
                                                                    violations              shorts on
                                                                                            TopMetal1 along the
                                                                                            SL3 SRAM's edge
wires cut, two ECO rounds, root feed in     -0.982      +0.366      -0.447      **+0.050**  hold +0.096 ns; no
the ECO (commit 6bd3896)                                                                    violation
==========================================  ==========  ==========  ==========  ==========  =================

Setup at the slow corner in ns; the routed and final columns are on sign-off's extraction.
The same flow at 6 and at 8 threads gave the same global routing, cell for cell.

Trials not kept:

* Rules at the slow corner's scale (1.12) made the estimates true within 4% at that corner,
  but repair at global routing then ended 0.58 to 0.97 ns short, and the builds were stopped.
* The root feed in the clock builder itself changed the tree, and with it 1,000 more hold
  buffers at global routing; the router then left 61 violations on TopMetal1 along the SL3
  SRAM's south edge, which a further router call did not clear (50 left). The feed is put in
  by the first ECO round instead, on the routed tree.
* A setup margin of 0.3 ns for the ECO, and a higher price of period in area for its repair,
  each changed 2 of 104 resized cells and gained nothing on its own view (+0.040 ns).
* The place-and-route tool's own routed repair on its own extraction read -1.389 ns and had
  gained 0.003 ns after 13 rounds; it was stopped.

Figures of the closed build
---------------------------

=================================  ===============================  =====================
figure                             before (run r27, last build)     after (run r28)
=================================  ===============================  =====================
setup slow, final                  -1.567 ns (TNS -193.4 ns)        +0.050 ns (TNS 0)
hold fast, final                   +0.011 ns                        +0.096 ns
router / antenna / electrical      0 / 1 / not reached              0 / 0 / 0
cells placed (without fill)        62,364 (routed)                  63,044
ECO nets routed again              2,351                            2,466 and 807
hold buffers in the ECO            not counted                      902 and 303
=================================  ===============================  =====================

What was not checked here
-------------------------

* Run r28 ran no sign-off of the closed top, and traced no scan chain of its routed netlist;
  the release run r29 did both, on the layout that it rebuilt, and chain 5 broke there.
* The second ECO round and the root feed were judged on one working build; whether another
  placement keeps to four south groups or a clean route is not known.
