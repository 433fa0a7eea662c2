Rugao-TPG release 1.0
=====================

Rugao-TPG is the drift-tube trigger primitive generator of a barrel muon chamber trigger
ASIC, on IHP SG13G2 at 120.24 MHz (8.316 ns). Four copies of the hardened partition
``tpg_partition`` stand in a row under the top level ``rugao_tpg``, which feeds them hits,
pairs the two superlayers' candidates, holds late candidates in two SRAMs and sends two
64-bit segment words per bunch crossing. Release 1.0 is the platform's first release on
SG13G2 and carries the tag ``sg13g2-r1``.

Release
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tag
     - ``sg13g2-r1``
   * - release commit
     - the commit that the release run's hand-off names in its ``SOURCE`` file, on a clean
       working tree
   * - RTL
     - frozen at commit 7a22607, with one change after freeze (the epoch start without its
       four always-zero bits, *Rugao-TPG specification*, section RTL changes after freeze)
   * - outlines
     - partition 1,506.24 x 997.92 um, top 6,224.16 x 1,406.16 um, fixed at RTL freeze
   * - process
     - IHP SG13G2, the kit's own decks and rules unchanged

The hand-off of this commit is the folder that ``make handoff`` writes, described in
*Rugao-TPG integration notes*, section Hand-off folder.

Sign-off
--------

Each level is signed off by the sign-off command in a run of its own, the partition first.
The top's run reads the partition's views and GDS and treats the partition as a black box
that passed in its own run. Only the verdict SIGNOFF PASS counts as signed off, in the whole
run and at the release bars.

.. list-table:: Sign-off verdicts
   :header-rows: 1

   * - level
     - run
     - whole run
     - release bars
   * - ``tpg_partition``
     - r14
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ``rugao_tpg``
     - r15, on the partition of run r14
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks

Sign-off's DRC, antenna and LVS checks gave no marker, no antenna fault and a clean
comparison at both levels (runs r14 and r15). The design is still not signed off in full,
because one of the project's own checks misses its target (see Open items).

Targets and results
-------------------

The limits are the specification's (*Rugao-TPG specification*), the locked limits of each
level that sign-off reads (``signoff/tpg_partition.limits.toml`` and
``signoff/rugao_tpg.limits.toml``), sign-off's own release bars, and the limits of the
project's set-up checks. The measured figures are those of runs r14 and r15 until the release
run replaces them.

.. list-table:: Targets against measured figures
   :header-rows: 1

   * - target
     - limit
     - limit from
     - measured
     - run
   * - setup at 8.316 ns, every mode and corner
     - no negative slack
     - sign-off, on the specification's clocks (Levels and clocks)
     - partition +0.921 ns, top +0.394 ns (func, slow)
     - r14, r15
   * - hold, every mode and corner
     - no negative slack
     - sign-off, on the specification's clocks (Levels and clocks)
     - partition +0.088 ns, top +0.064 ns (fast)
     - r14, r15
   * - own hits accepted per cycle, each partition
     - at least 1.0
     - locked limits of both levels
     - 1.000
     - r14, r15
   * - latency from hit pin to ``seg_data``
     - at most 36 cycles
     - specification, Latency, and the top's locked limits
     - 34 cycles
     - r15
   * - partition die area
     - 1,503,000 to 1,503,200 um2
     - partition's locked limits
     - 1,503,107 um2
     - r14
   * - top die area
     - 8,752,000 to 8,752,400 um2
     - top's locked limits
     - 8,752,165 um2
     - r15
   * - static IR drop
     - 1.5% a level
     - locked limits of both levels
     - partition 0.061%, top 0.651% (0.71% both levels)
     - r14, r15
   * - port budgets (inputs 3.3 ns, outputs 4.2 ns, AHB 11.0 ns)
     - no negative slack
     - top's locked limits
     - inputs +3.175 ns, outputs +1.482 ns (func, slow, flat timing)
     - r15
   * - clock insertion from the ``clk`` pin, flat
     - at most 5.1 ns, skew at most 0.7 ns
     - specification, Clock
     - 3.655 ns at most, skew 0.470 ns (slow)
     - r15
   * - SRAM clock pin against its capture registers
     - within 0.3 ns
     - specification, Sizes and margins
     - 0.255 ns (partition), 0.092 ns (top)
     - r15
   * - partition utilization, column and each band
     - near 52%
     - specification, Outlines at RTL freeze
     - column 51.9%, bands 47.0 to 51.0%
     - r14
   * - partition size
     - 16,000 cells (estimate)
     - specification, Sizes and margins
     - 22,439 cells
     - r14
   * - top's own size
     - 13,000 cells (estimate)
     - specification, Sizes and margins
     - 37,407 cells
     - r15
   * - mutants caught by the testbench, all and control logic
     - 85% and 70%
     - sign-off's release bars
     - partition 93.3% and 100%, top 96.7% and 100%
     - r14, r15
   * - line and branch coverage
     - 90% each
     - sign-off's release bars
     - partition 98.77% and 96.88%, top 99.05% and 97.06%
     - r14, r15
   * - per-layer RC against extraction, nets over 50 um within 10%
     - 90%
     - set-up checks
     - 41.7% (open)
     - r14
   * - per-layer RC against extraction, slack of the 200 worst endpoints
     - within 0.25 ns
     - set-up checks
     - 0.048 ns at most
     - r14
   * - stage setup margins
     - each at most 8% of the period
     - set-up checks
     - 0.50, 0.05 and 0.05 ns at placement, clock tree and global route (6.0%, 0.6%, 0.6%)
     - r14

The size estimates were made before the first synthesis and are not limits. The outlines
fixed at RTL freeze and the utilization check bound the real size (*Rugao-TPG design
review*, R9).

Open items
----------

The one row of signoff/pending:

* RC correlation. The flow's per-layer RC values put 41.7% of the 9,486 nets over 50 um
  within 10% of extraction on wire capacitance, against 90% (run r14). The error follows each
  net's share of coupling capacitance (+14% median under 20% coupling, -27% at 40 to 60%),
  which no value per layer can follow. The best per-layer values a search found reach 37.5% on
  the exact routed wires (run r16). The endpoint half of the check holds (0.048 ns of
  0.25 ns), and the delivered SPEF comes from extraction, so only the flow's estimates before
  routing are affected.

Known weaknesses:

* Sign-off's own comparison of the synthesized top with its RTL leaves 2 of 17,693 points
  (two bits of the sorter's drop backlog) to random runs. The project's equivalence proof of
  the synthesized top is complete (``make top-equiv``, run r15).
* Density is not checked at either level, since fill is placed at chip level. Sign-off's
  top-level DRC treats the partitions and the kit's SRAMs as black boxes; a run of the kit's
  whole deck on the merged top found 768 off-grid Metal1 pin shapes inside the kit's 1P SRAM
  layout and none in the design (run r15).
* Only scan shift is checked (``make scan-shift-top-routed``); no test patterns are delivered.
* Power is taken from activity without cell delays, so glitch power is left out.

Surviving mutants (*Top-level testbench*, section Surviving mutants, and run r12):

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - change
     - why no run catches it
   * - partition
     - 8
     - ``stat_hit_accepted`` without its reset
     - it loads 0 at every edge during reset and differs only before the next edge, while
       the counters that read it are held in reset too
   * - partition
     - 28
     - the triplet search's whole-crossing difference of +16 turned into 0 for the layer
       above
     - no stored entry is ever 16 crossings later than the searching hit
   * - top
     - 18
     - the first stage of the register file's ``req`` synchronizer without its reset
     - ``req`` is withdrawn long before the end of a minimum-length core reset

Rebuild, sign off and hand off
------------------------------

From a clean checkout of the release commit, with the installed tools named in tools/ and
the sign-off command:

#. ``make signoff`` rebuilds both levels from the sources to GDS, runs the whole sign-off of
   the partition and then of the top, and runs the project's own checks with the set-up
   results. It fails if any step failed, and the RC correlation is expected to be the only
   failure.
#. The release bars of each level, the partition first, each into an output folder of its
   own::

       signoff run signoff/tpg_partition.toml --release -j 8 --out build/signoff/release_tpg_partition
       signoff run signoff/rugao_tpg.toml --release -j 8 --out build/signoff/release_rugao_tpg

   Both must end with SIGNOFF PASS.
#. ``make handoff`` collects the hand-off into ``build/handoff/``. Its ``SOURCE`` file must
   name the release commit and a clean working tree, and ``sha256sum -c MANIFEST.sha256`` in
   that folder must pass.
#. The tag does not travel with a copy of the repository, so it is set where the release is
   kept, on the release commit, and pushed::

       git tag -a sg13g2-r1 -m "Rugao-TPG release 1.0, first SG13G2 release" COMMIT
       git push origin sg13g2-r1

   ``COMMIT`` is the release commit of the table under Release.
