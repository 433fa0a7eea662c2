Sent list of both picks and the kept replace flag (r27)
=======================================================

Release 1.3 (commit 9d5b134) had two faults in the sorter's sent list, found against the
requirements and the specification at the ports. Run r27 mended both in the RTL, the
specification and the reference model, with cases that fail on release 1.3, and laid the top
out again in working builds (partition unchanged). The layout does not yet close: the last
build routes with no violation but misses setup after routing (-2.166 ns), and after its ECO
(-1.567 ns). No sign-off of the new top was run and there is no release of the new RTL.

.. image:: pictures/r27_rugao_tpg_route.png
   :width: 600

The routed top of the last working build (commit d9bf2e6, 4 threads), before its ECO.

Failing cases
-------------

Both faults are covered by scenarios in the cases ``pairs`` and ``replace`` (sign-off's
design check allows twelve bench runs, so no case was added). With the new cases on the RTL
of release 1.3 the bench fails in ``pairs`` at cycle 2212 (muon 45's pair taken back by its
SL3 quadruplet is missing) and in ``replace`` at cycle 4433, and again at 4499, 4612, 4672,
4736 to 4739 and 4796 before it stops. Each scenario alone in a case of its own (kept out
of the tree) fails too:

=====================================================================  ============  =================================
scenario                                                               first miss    seen on release 1.3
=====================================================================  ============  =================================
SL3 part of the second pick's pair replaced (both picks pairs)         526           kind-2 single with replace set
SL1 part of the second pick's pair replaced                            526           nothing, then a kind-1 single
SL1 and SL3 parts of two sent pairs in one cycle                       527           nothing; ``SORTER_DROPS`` 1
SL3 parts of two sent pairs in one cycle                               533           nothing; ``SORTER_DROPS`` 1
four sent pairs taken back on ports 0 to 3                             530           a single, then two pairs missing
both parts of one pair beside another pair's part                      530           nothing; ``SORTER_DROPS`` 1
SL3 take-back, then the SL1 part replaced while held                   526           the pair with replace 0
=====================================================================  ============  =================================

The mirror of the last (SL1 take-back, then the SL3 part replaced while held) passes on
release 1.3, since the flag stays in the SL1 part's word; it is kept as a test. On the new
RTL all 16 bench items pass.

Causes and fixes
----------------

The sent list wrote one pick a phase-2 cycle and took back one pair a cycle. It now has two
lanes of nine places, one for each pick, and every replacement that finds its pair takes it
back on its own port, an SL3 replacement of a pair that an SL1 replacement takes back in the
same cycle joining it. A part replaced in a held pair overwrote the entry's replace flag with
the arrival's, which the correlator clears; the entry now keeps its flag.

The first layout (below) showed 1,957 hold buffers on the places' registers, whose shift from
place to place crossed eighteen gated clocks. The places no longer move: each lane writes
its pick over its oldest place, named by a one-hot write place, so a pair stays exactly as
long as before. Whether a request finds a place, and whether an SL3 and an SL1 request find
the same one, is registered from the places as they will stand, like the match itself.

Sign-off's mutant group on the mended RTL left the comparison that marks entry 4 as a pair of
two quadruplets (constant 4 made 0) alive. A scenario in ``replace`` now keeps a pair of two
triplets from entry 4 and takes it back; with that mutant in the RTL the bench fails at cycle
4981 and passes on the cases before it. On the final RTL the group catches 29 of 30 mutants
(96.7%) and 20 of 20 in control logic; coverage is 99.14% of lines and 97.39% of branches.

Cells
-----

==========================================================  ===========  ============  =========
top, highest synthesis effort                               cells        logic cells   registers
==========================================================  ===========  ============  =========
release 1.3 (r26)                                           39,897       38,582        6,497
two lanes, shifting places                                  43,590       41,652        7,213
two lanes written round their places, finds registered      43,789       41,942        7,230
==========================================================  ===========  ============  =========

The locked limits now plan 28,000 cells for the top, so its ceiling is 42,000 logic cells;
the final RTL stays under it by 58 cells.

Layout
------

All builds start from the same partition views and the final RTL's synthesis unless named.

============================================================  ==================================================
change                                                        result
============================================================  ==================================================
shifting places (commit a31560c), density 0.55                placement +0.481 ns; 1,412 hold buffers at global
                                                              routing and 16,418 tracks of overflow, -1.576 ns;
                                                              4,790 router violations after 17 min, stopped
places written round, density 0.55                            clock build failed: the hub drove nine pins (49
                                                              wide gates); with feed roots, latency 6.09 ns
                                                              (a correlator relay gate in the south band)
density 0.61                                                  latency 5.60 ns, registers still below the band
north-band registers moved up before legalization, 0.55       clock 0.77 to 4.78 ns, global routing +0.402 ns
                                                              but 13,081 tracks of overflow after hold repair;
                                                              2,027 router violations after three starts, most
                                                              over and under the SL3 SRAM
same, moved right after global placement                      2,597 hold buffers at global routing, dropped
SRAMs 600 or 750 um from the centre, or the SL3 SRAM 900      the congestion moved with the SL3 SRAM; the SL1
or 1,200 um                                                   SRAM's clock rule broke (0.65 ns) or global
                                                              routing failed at once
30% of Metal5 reserved in global routing, 0.55                2,630 router violations after one start
density 0.61, capture registers under the SRAM pins,          overflow 3,173 after hold repair, -0.775 ns at
14 SRAM pad buffers (commit 3e9d663)                          global routing; 15 shorts on Metal5 over the
                                                              SL3 SRAM (9 after a further router call)
half of Metal5 over the SRAMs reserved in global routing      overflow 14,415 after hold repair, stopped
SRAMs' Metal5 straps at 30.24 um (commit d9bf2e6)             no router violation; routed setup -2.166 ns
============================================================  ==================================================

Last build (commit d9bf2e6, top at 4 threads):

=============================  ===================  =============================================
stage (top)                    setup slow / hold    notes
=============================  ===================  =============================================
placement                      -1.228 / -0.188      18 registers moved up, 54 capture registers
clock tree                     +0.343 / +0.098      0.92 to 4.87 ns, SRAM offsets 0.004, 0.046 ns
global route                   +0.352 / +0.100      1,102 hold buffers, no overflow at the end
routed, before the ECO         -2.166 / +0.013      879 endpoints, TNS -438.8 ns
after the ECO                  -1.567 / +0.011      TNS -193.4 ns; 0 router violations, 1 antenna
=============================  ===================  =============================================

Routing lost 2.5 ns against global routing. The worst routed paths run from the correlator's
look-up slot into the SL1 SRAM's data pins and into the sorter's cycle-ahead entry search
(``u_sorter.search_match``), through inv_1 and inv_2 cells that drive 0.2 to 0.36 pF of
routed wire at 1 to 2.3 ns of slew. The ECO's setup repair sized 341 cells and stopped at
-0.279 ns against its 0.1 ns margin on its own estimate, and after the 2,351 changed nets
were routed again the final stage reads -1.567 ns with one antenna fault, so the flow stops
there.

What failed or was not checked
------------------------------

* The top of the new RTL is not laid out at its targets: setup misses by 2.166 ns after
  routing and by 1.567 ns after the ECO, with one antenna fault left. No routed database
  passed the flow's final stage.
* No sign-off of the new top was run (no DRC, LVS, antennas, IR, electrical checks, power,
  equivalence of the layout, scan shift or flat timing on it). The SRAMs' Metal5 straps at
  twice the pitch are not checked for IR drop.
* The partition's sign-off on commit 3e9d663 (flow of that commit, clean checkout, partial
  release run stopped at the top's route) gave SIGNOFF PASS with 30 checks; the partition's
  RTL and layout are those of release 1.3.
* The top's logic stands 58 cells under its ceiling, so a mend that adds logic to the top
  has no room.
