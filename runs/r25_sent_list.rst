Sorter sent list and unmatched SL3 replacements (r25)
=====================================================

Release 1.2 (commit a55d2ae) had two faults at the top, found against the requirements and
the specification at the ports. Run r25 mended both in the RTL, the specification and the
reference model, made room for the mend under the top's cell limit, and laid the top out
again in the working build (partition unchanged, 8 threads). The figures below come from
that build at commits 9d9c516 to 6d83b98; the release run of the result is run r26.

.. image:: pictures/r25_rugao_tpg_route.png
   :width: 600

Failing cases
-------------

Both new cases fail on the RTL of release 1.2 (bench on commit 436339a, whose RTL is that
of a55d2ae) and pass on the new RTL, with all 16 bench items of the top.

* ``pairs``: 90 muons, one a crossing, through both superlayers at one position, whose
  triplets reach the correlator in one cycle and pair in flight, half the sorter's rate.
  The bench misses the first pair at cycle 2083 (``c4090cc10a000000``, muon 8) and ten
  more after it; the reference model on the old rules drops 18 of the 90 pairs.
* ``replace``: an SL3 triplet released at once from a full queue, its quadruplet arriving
  unmatched, and the SL1 triplet of the same key arriving in flight, before the
  replacement's look-up and after its write. At cycle 4255 the old design sends the pair
  ``cae2732a20600080`` (kind 3, identifier 15c, replace 0) where the SL3 single
  ``bae2732a20600200`` (identifier 35c, replace set) is due. The same case also fails at
  cycle 4132, where a held single was picked in the cycle of its replacement and the
  replacement followed as a second segment of the track.

Causes and fixes
----------------

A picked pair with a triplet part stayed in its sorter entry for nine crossings, so that a
replacement of one of its parts could take it back, and such an entry was not free. At one
pair a crossing the eight entries filled with sent pairs and arriving pairs found none.
Now an entry is free once its segment is picked, and the pair waits in a sent list of nine
places of 75 bits. A replacement of a part takes the pair back through its own port, as a
new segment with replace set. One pair is taken back a cycle; another sent pair's
replacement in the same cycle is dropped and counted in ``SORTER_DROPS``.

An unmatched SL3 replacement took part in the pairing, and a pair carries the identifier
and replace flag of its SL1 part alone. It now leaves at once as a single with replace set,
on its own port. A held single whose replacement arrives in a phase-2 cycle sits out that
pick, so the replacement always finds it and the decision is made early in the cycle.

Cells
-----

The top's own logic stood at 38,680 of its 39,000 cells before the mend. Synthesis of the
sorter alone (default effort, clock 8.316 ns) and of the whole top:

==========================================================  ===========  ============
build                                                       cells        logic cells
==========================================================  ===========  ============
sorter of release 1.2                                       13,009       12,662
sorter, sent list of two places a crossing (18)             18,166       17,758
sorter, sent list of one place a crossing (9)               16,204       15,922
same, ports 4/6 and 5/7 sharing one entry input each        14,495       14,223
top, default effort                                         41,822       40,364
top, high effort                                            40,155       38,939
top, highest effort (adopted)                               39,903       38,588
==========================================================  ===========  ============

Sign-off counts 38,582 logic cells of at most 39,000 on the adopted netlist. A list for both
picks does not fit, so the list keeps the first pick of a phase-2 cycle, or the second
where only that one has a triplet part. The look-up ports carry segments in phase 2 only
and the release ports never, so sharing their entry inputs changes no output.

Layout
------

* First clock tree: 5.458 ns at the slow corner, over the 5.1 ns budget. Two queue slot
  gates of the correlator had 7 of their 56 registers in the south band, 1.1 mm from the
  rest; the wide-gate rule put each gate on the load nearest its box's middle, which lay
  among those few, and their runs came out 4.22 and 4.67 ns against about 3.4 ns. The rule
  now takes the load nearest the median: latest branch 4.18 ns, tree within budget.
* The SL1 SRAM's first pad buffer moved its pin from 0.369 ns ahead of its capture
  registers to 0.032 ns behind, and the rule that keeps the pin ahead kept 0.369 ns, over
  the 0.3 ns limit. The pin ahead is now kept only within the limit (final -0.025 and
  -0.012 ns, slow).
* Sign-off's electrical check failed on ``rebuffer4780/A``, at the end of a 2 mm
  ``scan_mode`` net driven by an inv_2 at 0.588 of 0.6 pF: 2.63 ns of slew against
  2.51 ns, where the router's timer read 1.49 ns on the same parasitics. The top's ECO now
  keeps a fifth of each capacitance limit in hand and repairs again after its timing
  repair (with a tenth, its own routing took another inv_1 net to 0.307 of 0.3 pF).

=============================  ===================  ====================
stage (top, slow setup)        setup / hold (ns)    notes
=============================  ===================  ====================
placement                      +0.596 / -0.111      north band 38.1%
clock tree                     +0.493 / +0.100
global route                   +0.499 / +0.102      no overflow
routed, before the ECO         -0.626 / -0.007      134 endpoints
final                          +0.089 / +0.089      no electrical fault
=============================  ===================  ====================

Routing lost 1.1 ns from global routing on the correlator's look-up slot to the sorter's
entries (``u_correlator.lookup_slot[4]`` to ``u_sorter.g_entry[7].second_stored[28]``),
which the ECO's repair regained.

Before and after
----------------

==================================  ==================  ==================
figure (top)                        release 1.2 (r23)   r25 working build
==================================  ==================  ==================
cells after synthesis               40,128              39,897
logic cells (ceiling 39,000)        38,680              38,582
registers                           5,813               6,497
cells placed, cell area             53,417, 827,789     58,165, 933,215
setup slow / hold fast (sign-off)   +0.127 / +0.090     +0.089 / +0.089
power                               133.7 mW            141.7 mW
wire length                         5.09 m              5.79 m
hits per cycle, latency             1.000, 33           1.000, 33
==================================  ==================  ==================

What failed or was not checked
------------------------------

* A second pair with a triplet part picked in the same phase-2 cycle is not kept in the
  list, and a replacement of one of its parts goes on unmatched: an SL1 one replaces the
  pair at the link by a single or a new pair, an SL3 one stands beside the pair. At one
  such pair a crossing every pair is kept. Listed in the specification.
* Two replacements of different sent pairs in one cycle keep the second pair as sent.
* The router's timer reads far-end slews on long nets well below sign-off's; the ECO's
  capacitance margin covers the one case found, and only sign-off's electrical check sees
  slew as sign-off does.
* The working build ran sign-off's groups other than DRC, LVS, antennas, IR, mutants and
  the equivalence checks, with ``--record``; the whole sign-off and the project's checks
  ran in run r26.
