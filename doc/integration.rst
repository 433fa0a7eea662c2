Rugao-TPG integration notes
===========================

Rugao-TPG goes into the chip as one hard macro, ``rugao_tpg``, on IHP SG13G2. It takes the
TDC's hits on four hit ports, sends two 64-bit segment words per bunch crossing to the
serializer, and is configured through an AHB-Lite slave on its own clock. Inside it, four
copies of the hardened partition ``tpg_partition`` stand in a row between a south band (hit
ports, crossing counter, clock trunk) and a north band (correlator, late-hold SRAMs, sorter,
AHB slave). Function, formats and registers are given in *Rugao-TPG specification* and
*Rugao-TPG interface*. These notes give what the chip needs to place, clock, time, power and
test the macro.

Every measured figure below comes from the release run r26 on commit 9d5b134 (*Rugao-TPG
releases*, section Release 1.3), unless its table names another run.

Hand-off folder
---------------

``make signoff`` rebuilds both levels from the sources to GDS and runs both sign-offs and the
project's own checks. ``make handoff`` then collects the views below into ``build/handoff/``.
It rebuilds a view whose inputs changed but runs no sign-off, so it must follow
``make signoff`` on the same checkout. It stops, naming the files, where a view, a flow file or
the set-up results of ``make setup-results`` are missing, and it stops where a scan chain of
either level does not trace clean (see Test).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - use in the chip
   * - ``SOURCE``
     - the commit that was checked out, and whether the working tree was clean
       (``git status --porcelain`` empty) or which files differed
     - ties the delivery to its commit
   * - ``MANIFEST.sha256``
     - SHA-256 of every other file
     - checked with ``sha256sum -c MANIFEST.sha256`` after every copy
   * - ``rugao_tpg/rugao_tpg.gds``
     - the routed top with the partitions' GDS, the kit's cells and both SRAM types merged in
     - streamed into the chip's GDS, and the layout for the chip's DRC and LVS
   * - ``rugao_tpg/rugao_tpg.lef``
     - outline, signal pins, TopMetal2 supply pins, obstructions
     - placement and routing of the chip
   * - ``rugao_tpg/rugao_tpg_slow.lib``, ``rugao_tpg_typ.lib``, ``rugao_tpg_fast.lib``
     - timing model of the routed top in mission mode, one corner a file
     - the chip's timing in mission mode
   * - ``rugao_tpg/rugao_tpg_shift_slow.lib``, ``rugao_tpg_shift_typ.lib``,
       ``rugao_tpg_shift_fast.lib``
     - timing model of the routed top in shift mode
     - the chip's timing of scan shift
   * - ``rugao_tpg/rugao_tpg.v``
     - routed netlist of the top, the four partitions as instances
     - the chip's LVS netlist, and flat timing
   * - ``rugao_tpg/rugao_tpg.scan_chains.rpt``
     - the top's eight scan chains in shift order, traced from the routed netlist, with each
       partition chain as one segment row
     - the chip's scan chain definition for stitching and test patterns
   * - ``rugao_tpg/rugao_tpg.spares.rpt``
     - every spare cell of the top with its cell, place in um and region
     - finding the spares for a metal-only fix
   * - ``rugao_tpg/rugao_tpg.rc_max.spef``, ``rugao_tpg.rc_nom.spef``, ``rugao_tpg.rc_min.spef``
     - the top's parasitics at the max, nominal and min RC corners
     - flat timing, at the slow, typ and fast corners in that order
   * - ``rugao_tpg/constraints/rugao_tpg.func.sdc``, ``rugao_tpg.shift.sdc``,
       ``rugao_tpg.common.sdc``
     - the top's constraints of each mode as written; both modes read the common file
     - reference for the chip's own constraints at the macro's pins
   * - ``rugao_tpg/constraints/rugao_tpg.func.resolved.sdc``, ``rugao_tpg.shift.resolved.sdc``
     - the same with every budget resolved to a number, from the routed top
     - flat timing of the macro without the flow's own files
   * - ``rugao_tpg/constraints/rugao_tpg.flow.sdc``, ``rugao_tpg.abstract.sdc``,
       ``rugao_tpg.abstract_shift.sdc``
     - the constraints that the layout stages and the timing models were made with
     - none; kept so the views can be made again
   * - ``tpg_partition/tpg_partition.gds``, ``tpg_partition.lef``
     - the routed partition and its abstract
     - the layout that the top's run read as a black box; already merged into the top's GDS
   * - ``tpg_partition/tpg_partition_slow.lib``, ``tpg_partition_typ.lib``,
       ``tpg_partition_fast.lib``
     - the partition's timing models, on which the top was built and signed off
     - hierarchical timing of the macro
   * - ``tpg_partition/tpg_partition.v``
     - routed netlist of the partition
     - flat timing and LVS below the top's netlist
   * - ``tpg_partition/tpg_partition.scan_chains.rpt``
     - the partition's four scan chains in shift order, traced from its routed netlist
     - the flops behind each segment row of the top's table
   * - ``tpg_partition/tpg_partition.spares.rpt``
     - every spare cell of the partition, as for the top
     - same
   * - ``tpg_partition/tpg_partition.rc_max.spef``, ``tpg_partition.rc_nom.spef``,
       ``tpg_partition.rc_min.spef``
     - the partition's parasitics at the three RC corners
     - flat timing, read once for each instance ``u_part0`` to ``u_part3``
   * - ``tpg_partition/constraints/``
     - the partition's ``func``, ``shift``, ``common``, ``flow`` and ``abstract`` files, and
       the resolved ``func`` and ``shift`` files, as for the top
     - timing the partition on its own
   * - ``flow_library/flow/setup/platform.py``
     - the technology set-up, which writes the files of ``flow_library/platform/`` from the
       installed kit
     - repeating the flow's set-up
   * - ``flow_library/platform/platform.tcl``, ``rc.tcl``, ``tracks.tcl``, ``platform.mk``
     - the set-up's output as the flow reads it: kit files, cell lists, layers, per-layer
       RC values at each corner, routing tracks
     - same
   * - ``flow_library/platform/dont_use.txt``, ``clock_cells.txt``, ``tie_cells.txt``,
       ``fill_cells.txt``, ``hold_cells.txt``
     - the same cell lists as plain tables, each barred cell with its reason
     - the chip's own cell lists around the macro
   * - ``flow_library/platform/layers.txt``, ``rc_table.txt``
     - routing layers with pitch, width and use, and the per-layer resistance and
       capacitance at the typ, slow and fast corners with their source
     - same
   * - ``flow_library/flow/flow.mk``, ``handoff.mk``, ``gds.py``, ``flow_library/tools/``
     - the flow's rules, the streaming script, and the synthesis and layout commands with the
       hook that the rules include
     - repeating the flow
   * - ``flow_library/flow/stages/``, ``flow_library/flow/lib/``
     - one script a stage (``floorplan.tcl``, ``place.tcl``, ``cts.tcl``, ``groute.tcl``,
       ``route.tcl``, the extraction ``extract.tcl``, the post-route ECO ``eco.tcl`` and the
       final reports ``report.tcl``), the views (``abstract.tcl``) and the resolved
       constraints (``sdc.tcl``), and the Tcl library they share (``flow.tcl``,
       ``parasitics.tcl``, ``scan.tcl``, ``spares.tcl``)
     - same
   * - ``flow_library/flow/tpg_partition/``, ``flow_library/flow/rugao_tpg/``
     - each level's set-up, floorplan, clock tree, ECO and report files, and the top's
       balancing and route edits
     - same
   * - ``flow_library/margins/setup_margins.mk``
     - the setup slack that repair keeps at placement, clock tree and global route, and
       that the post-route ECO aims at (``SETUP_MARGINS``)
     - same
   * - ``flow_library/margins/stage_margins.rpt``, ``rc_correlation.rpt``
     - the basis of those margins on the routed partition: the loss from each stage to
       sign-off, and the per-layer RC values against extraction
     - same

The top's LEF gives the outline, every signal pin and the TopMetal2 supply pins, with the
layers below closed as obstructions except along the edges. The chip must treat the outline
as blocked on every layer. The timing models are written from the routed top on the
partitions' views, in one session a corner, so that each corner keeps its own delays. They
come from the mission-mode constraints with ``scan_mode`` and ``scan_en`` held low and no
driving cell on the inputs (``rugao_tpg.abstract.sdc``). The shift-mode models come the same
way from the shift constraints, with ``scan_mode`` and ``scan_en`` held high
(``rugao_tpg.abstract_shift.sdc``), and are the ones to load for scan shift at chip level.
Their arcs are the same as in mission mode, but some setup and hold tables of the inputs
differ, since the held test controls select other paths. Every arc counts from the ``clk`` or
``hclk`` pin and so includes the macro's clock insertion. ``make view-corners`` fails where
any clock-to-output arc of either level's models is not smallest in the fast model and
largest in the slow one. The timer writes no path exception that has a through or to point
into the models, so a crossing bounded by such an exception is timed there in full and can
only read tighter than in sign-off.

The constraints as written source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``),
which is not part of the hand-off. The resolved files stand alone.

Parasitics
~~~~~~~~~~

The hand-off carries one SPEF per level and RC corner: ``NAME.rc_max.spef`` for the slow
corner, ``NAME.rc_min.spef`` for the fast corner and ``NAME.rc_nom.spef`` for typ. The kit
gives one nominal set of extraction rules, and sign-off takes their capacitance 1.12 times at
the slow corner and 0.88 times at the fast one. The flow extracts the final layout with the
same open extractor and rules as sign-off, and writes the max and min files with those
factors in the capacitance unit of the SPEF header, so the chip reads each file at its own
corner as it is. The flow times its routed layout and its post-route ECO on these files, and
its slack then equals sign-off's at both corners, setup and hold, at the worst endpoint and
over the 200 worst (``make routed-slack``, run r18). For the closest result at chip level the
macro is timed flat from its netlist and both levels' SPEF of the corner, with the
partition's SPEF read for each of its four instances.

Outline and pins
----------------

Signals use Metal1 to TopMetal1, and TopMetal2 carries the supply straps across the whole
outline. Every signal pin shape is 0.2 x 0.72 um at the die edge, on Metal4 along the south
and north edges and on Metal3 along the west edge. The east edge has no pins.

.. list-table:: Outline, run r26
   :header-rows: 1

   * - item
     - value
   * - top die
     - 6,224.16 x 1,406.16 um (8,752,165 um2)
   * - partition die
     - 1,506.24 x 997.92 um (1,503,107 um2)
   * - partition origins
     - x = 39.84 + 1,546.08 N um for ``u_partN``, y = 45.36 um, unrotated

.. list-table:: Signal pins from the top's LEF, run r26 (pin centres, um)
   :header-rows: 1

   * - ports
     - edge, span
     - layer
     - clock
   * - ``hit0_valid``, ``hit0_data``
     - south, x 1,292.16 to 1,544.16
     - Metal4
     - ``clk``
   * - ``hit1_valid``, ``hit1_data``
     - south, x 1,592.16 to 1,820.16
     - Metal4
     - ``clk``
   * - ``hit2_valid``, ``hit2_data``
     - south, x 3,310.56 to 4,515.36
     - Metal4
     - ``clk``
   * - ``hit3_valid``, ``hit3_data``
     - south, x 4,678.56 to 4,812.96
     - Metal4
     - ``clk``
   * - ``rst_n``, ``hit_bc0``, ``clk``
     - south, x 2,916.96, 2,914.56 and 3,243.36
     - Metal4
     - ``clk``, ``rst_n`` asynchronous
   * - ``seg_valid``, ``seg_first``, ``seg_data``
     - north, x 2,914.56 to 3,310.56
     - Metal4
     - ``clk``
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - west, y 1,043.70 to 1,371.30
     - Metal3
     - ``hclk``
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west, y 982.80 to 1,041.60
     - Metal3
     - ``clk``, ``scan_out[0]`` on ``hclk``

The supply pins are described under Power.

Clocks
------

================  =====================  =======================  =========================
clock             period                 uncertainty, setup/hold  relation
================  =====================  =======================  =========================
``clk``           8.316 ns (120.24 MHz)  0.25 / 0.05 ns           core clock of both levels
``hclk``          24.95 ns (40.08 MHz)   0.25 / 0.05 ns           asynchronous to ``clk``
both, mode shift  40 ns (25 MHz)         0.25 / 0.05 ns           same source, in phase
================  =====================  =======================  =========================

Both modes carry 5% early and late derates on cells and nets. Sign-off corners are slow
(1.08 V, 125 C, max RC), typ (1.20 V, 25 C, nominal RC) and fast (1.32 V, -40 C, min RC).

The macro's clock trees are complete from its pins, and the chip drives ``clk`` and
``hclk`` as single sinks. At the top a root buffer at ``clk`` feeds drawn runs of buffers: a
trunk to each partition's clock pin, an H-tree of eight taps over the north band, runs to
the south band's register groups and to the widest clock gates. The tree builder clusters the
registers under each tap, and every tap, gate run and trunk is padded to one mean latency
(*Rugao-TPG specification*, section Clock). The specification's budget is 5.1 ns from the
``clk`` pin with 0.7 ns skew. Insertion from the pins through both levels:

.. list-table:: Clock insertion, run r26
   :header-rows: 1

   * - corner
     - ``clk`` min / mean / max (ns)
     - ``clk`` skew (ns)
     - ``clk`` port skew (ns)
     - ``hclk`` min / mean / max (ns)
   * - slow
     - 3.460 / 3.709 / 4.135
     - 0.675
     - 0.134
     - 0.747 / 0.753 / 0.759
   * - typ
     - 2.151 / 2.305 / 2.566
     - 0.415
     - 0.093
     - 0.465 / 0.470 / 0.474
   * - fast
     - 1.440 / 1.518 / 1.692
     - 0.251
     - 0.055
     - 0.309 / 0.313 / 0.315

Minimum, maximum and skew are from the flat clock insertion check (``make clock-insertion``),
the means and the port skew (the spread of the registers at the ports) from the top's
sign-off, which gives the mean arrival at the top's registers. At the slow corner the latest
``clk`` sink is a correlator register at the top and the earliest the clock pin of a hit-store
SRAM in ``u_part1``. In release 1.0 the insertion was 3.961 to 4.463 ns with 0.501 ns of skew
at the slow corner (run r19).

The port budgets count from that mean arrival, so the chip's clock tree must balance the
TDC registers that launch hits and the serializer registers that take segments to the
``clk`` pin's arrival plus the mean above, and the AHB master's registers likewise on
``hclk``. An offset between the chip's leaves and the macro's mean adds to one side of each
port budget and takes from the other.

Port timing
-----------

The input budget is the part of the period taken outside the macro before its pin, and the
output budget the part taken after it. Minimum delays are 0 ns on every port. Inputs are
assumed driven by ``sg13g2_buf_4``, clocks included.

===================================================  ========================  =====  =====
ports                                                func                      shift  load
===================================================  ========================  =====  =====
``hitN_valid``, ``hitN_data``, ``hit_bc0``           input 3.3 ns, ``clk``     20 ns
``seg_valid``, ``seg_first``, ``seg_data``           output 4.2 ns, ``clk``    20 ns  20 fF
``ahb_*`` inputs, ``hresetn``                        input 11.0 ns, ``hclk``   20 ns
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``     output 11.0 ns, ``hclk``  20 ns  10 fF
``scan_in``, ``scan_out``                            4.158 ns                  20 ns  10 fF
``rst_n``, pin to every synchronizer, no hold check  8.316 ns                  40 ns
===================================================  ========================  =====  =====

The inputs ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[7:6]`` and
``ahb_hwdata[31:24]`` are not read, because every register is a 32-bit word and no field lies
in those bits.

.. list-table:: Timing on these budgets, run r26
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup slack, func, slow
     - +0.089 ns (flat +0.089 ns)
     - top sign-off, and flat timing through both levels
   * - hold slack, fast
     - +0.089 ns (flat +0.089 ns, on the same path at the top)
     - top sign-off, and flat timing through both levels
   * - port paths, func, slow
     - +3.025 ns from the inputs, +0.734 ns to the outputs
     - flat timing
   * - output hold, func, fast
     - +0.168 ns
     - flat timing
   * - ``seg_valid`` after ``clk``, smallest load and slew
     - 4.86 ns slow, 3.01 ns typ, 1.98 ns fast
     - the top's timing models
   * - ``hit0_valid`` hold after ``clk``, smallest slew
     - 2.89 ns slow, 1.79 ns typ, 1.19 ns fast
     - the top's timing models

Resets
------

Both resets are active low and asserted asynchronously. Their rules are in
*Rugao-TPG specification*, section Resets.

* ``rst_n`` clears the core domain of both levels. Each level releases it through its own
  reset synchronizer, so its release needs no alignment to ``clk``. It must stay low for at
  least 12 ``hclk`` periods (300 ns), and both clocks must run during that time because
  flags behind clock gates take their reset through the gate.
* ``hresetn`` clears the AHB slave's state machine and request. The slave uses it directly,
  with recovery and removal timed like a bus input, so the chip must release it in step with
  ``hclk``, within the 11.0 ns input budget (for example from a reset synchronizer on
  ``hclk``). It must stay low for at least 2 ``hclk`` periods.
* After ``rst_n`` releases, accesses end with ERROR until the core-ready status has crossed
  (at most 2 ``clk`` and 3 ``hclk`` cycles). Hits are blocked and counted until the first
  ``hit_bc0`` has aligned the crossing counter and at least 8 cycles have passed.
  ``seg_valid`` and ``seg_first`` stay low until then.
* After ``hresetn`` releases, the first access is served normally.

Test
----

Every flop of both levels is a scan flop on exactly one of the top's eight chains, and the
chains are reached only through the pins below. The macro holds no test controller and no
compression, so the chip connects each ``scan_in`` bit to a tester channel or to the end of a
chain of its own, and each ``scan_out`` bit to a tester channel or to the start of one.

.. list-table:: Test pins
   :header-rows: 1

   * - pin
     - mission mode
     - test
   * - ``scan_mode``
     - low
     - high throughout, which bypasses the reset synchronizers so that ``rst_n`` acts
       directly on the core flops
   * - ``scan_en``
     - low
     - high while shifting and low for capture, and also the clock gates' test enable
   * - ``scan_in[7:0]``
     - not read
     - serial data into chains 0 to 7
   * - ``scan_out[7:0]``
     - follows the last flop of each chain and must be ignored
     - serial data out of chains 0 to 7, ``scan_out[0]`` launched by ``hclk`` and the
       others by ``clk``
   * - ``clk``, ``hclk``
     - own sources
     - one test clock at 40 ns, both pins in phase
   * - ``rst_n``, ``hresetn``
     - as under Resets
     - held high while shifting

``scan_en`` is buffered inside the macro to every scan flop and to each partition, so the chip
drives it as a single input. The port budgets of shift mode are those of the Port timing
table. Every chain shifts on the rising edge and none inverts, so a bit leaves ``scan_out``
as it entered ``scan_in``, one clock per flop of the chain.

Each chain runs through two whole partition chains of one partition, joined in the top's
RTL, and then through a share of the top's flops nearest that partition. The partition's
chains hold 1,001, 1,002, 1,002 and 1,002 flops (chains 0 to 3), spare flops included. The
lengths below are traced from the routed netlist. A chip chain that takes a macro chain must
shift at least that many clocks to load it, and the longest chain sets the load time.

.. list-table:: Scan chains of the routed top, run r26
   :header-rows: 1

   * - chain
     - partition
     - partition chains
     - partition flops
     - top flops
     - length
   * - 0
     - ``u_part0``
     - 0 and 1
     - 2,003
     - 821
     - 2,824
   * - 1
     - ``u_part0``
     - 2 and 3
     - 2,004
     - 822
     - 2,826
   * - 2
     - ``u_part1``
     - 0 and 1
     - 2,003
     - 821
     - 2,824
   * - 3
     - ``u_part1``
     - 2 and 3
     - 2,004
     - 822
     - 2,826
   * - 4
     - ``u_part2``
     - 0 and 1
     - 2,003
     - 822
     - 2,825
   * - 5
     - ``u_part2``
     - 2 and 3
     - 2,004
     - 821
     - 2,825
   * - 6
     - ``u_part3``
     - 0 and 1
     - 2,003
     - 822
     - 2,825
   * - 7
     - ``u_part3``
     - 2 and 3
     - 2,004
     - 822
     - 2,826

Chain 0 ends on the AHB slave's ``hclk`` flops. Its last 821 top flops are 746 on ``clk``
followed by the lockup latch ``scan_lockup_0`` and 75 on ``hclk`` (the slave's 73 and the two
spare flops of its island). The two clock trees of the
macro are built apart, with different insertion (see Clocks), and the chip brings its test
clock to the two pins along its own paths. The latch is open while ``clk`` is low, so it
holds the last ``clk`` bit from one rising edge to the next falling edge and the first
``hclk`` flop cannot take the new bit early. The crossing therefore works with the ``hclk``
pin up to about 16 ns ahead of ``clk`` or about 21 ns behind it, from the slack of that
crossing in shift mode, timed by the top's sign-off:

.. list-table:: Lockup crossing of chain 0 in shift mode, run r26 (the top's sign-off timing)
   :header-rows: 1

   * - path
     - check
     - slack, slow
     - slack, typ
     - slack, fast
   * - last ``clk`` flop to ``scan_lockup_0``
     - setup
     - 19.132 ns
     - 19.378 ns
     - 19.510 ns
   * - last ``clk`` flop to ``scan_lockup_0``
     - hold
     - 0.443 ns
     - 0.256 ns
     - 0.153 ns
   * - ``scan_lockup_0`` to the first ``hclk`` flop
     - setup
     - 15.728 ns
     - 17.253 ns
     - 18.109 ns
   * - ``scan_lockup_0`` to the first ``hclk`` flop
     - hold
     - 23.291 ns
     - 22.031 ns
     - 21.314 ns

The chip needs a lockup latch of its own wherever it joins a macro chain to flops on another
clock or tree. A chip flop that takes ``scan_out[0]`` is fed from ``hclk`` flops, the others
from ``clk`` flops, and the first flop behind every ``scan_in`` bit is a ``clk`` flop inside a
partition.

For shift timing at chip level the hand-off gives the shift mode's constraints of each level,
as written (``NAME.shift.sdc`` on ``NAME.common.sdc``) and resolved (``NAME.shift.resolved.sdc``),
and the top's shift-mode timing models. They hold ``scan_mode`` and ``scan_en`` high by case
analysis, run ``clk`` and ``hclk`` at 40 ns from one edge, and time ``scan_out[0]`` on
``hclk``. In shift mode the lockup crossing is timed as an ordinary path from ``clk`` to
``hclk``.

Scan chain tables
~~~~~~~~~~~~~~~~~

``make scan-chains`` traces each level's chains back from the scan outputs of its routed
netlist and writes them as a plain table, the partition's first and then the top's, which
``make handoff`` delivers as ``NAME.scan_chains.rpt``. A table is written only when every
chain runs from its ``scan_in`` bit to its ``scan_out`` bit without a break, a loop or a fork,
every scan flop and every partition chain lies on exactly one chain, every scan enable comes
from ``scan_en`` without inversion, and the order equals the one that the scan shift check
traces forward and simulates. ``make scan-chains-bad`` moves the scan data pin of one flop of
the routed partition onto the scan data net of the flop before it, which the chain then passes
by, and the trace must fail.

Lines that begin with ``#`` form the header: the level, the netlist's name and SHA-256, the
scan enable, and one line a chain with its ports, length, flops of the level, segments,
lockup latches, spare flops and sense. The top's header also gives the SHA-256 of the
partition's table that its segment rows refer to. The rest is one row an element, in shift
order from ``scan_in``:

.. list-table:: Columns of the scan chain tables
   :header-rows: 1

   * - column
     - contents
   * - ``chain``
     - chain number, which is the bit of ``scan_in`` and ``scan_out`` that it uses
   * - ``position``
     - shift position of the element's first flop, 0 next to ``scan_in``. A lockup latch
       has the position of the flop after it.
   * - ``kind``
     - ``flop``, ``latch`` (a lockup latch) or ``segment`` (a whole partition chain)
   * - ``instance``, ``cell``
     - instance name in the level's netlist and its cell, ``tpg_partition`` for a segment
   * - ``clock``, ``edge``
     - the macro's clock pin behind the element, with the edge that shifts a flop (``rise``)
       or the level that opens a latch (``low``)
   * - ``entry``, ``exit``
     - the scan data input and output pins, for a segment the partition's ``scan_in`` and
       ``scan_out`` bits
   * - ``length``
     - flops in the element: 1, 0 for a latch, the partition chain's length for a segment
   * - ``sense``
     - ``inverted`` where the flop holds the complement of the bit shifted in, else ``direct``
   * - ``spare``
     - ``spare`` for a spare flop (an instance named ``spare_*``), else ``-``

The full order of a top chain is rebuilt by putting in place of each segment row the rows of
the partition's table for the chain from that entry to that exit bit, with the instance name
and a slash before each flop's name (``u_part0/...``) and the segment's position added to
each position. Spare flops shift like any other and count in every length.

Every chain is a path of flops, buffers and inverters, with one lockup latch where the
fabric clock's flops join: the flow holds those paths while setup repair runs and checks them
after each stage from placement on. The scan shift check traces and shifts every chain on the
final netlists of the partition and of the top (``make scan-shift-part-routed``, ``make
scan-shift-top-routed``). Only shifting is checked, and no test patterns are delivered.

Power
-----

The macro has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its pins are horizontal
TopMetal2 straps, 4 um wide, VDD and VSS in turn across the full width. Under them, TopMetal1
straps and Metal1 rails feed the top's cells, the partitions' TopMetal1 pins join the
TopMetal2 straps, and the late-hold SRAMs get Metal5 straps. Each strap ends in a 2 x 4 um pin
tab at the west and at the east edge, and the chip must join it at both, since an evenly
loaded strap fed from one end drops four times as much along its length.

.. list-table:: Supply pins from the top's LEF, run r26
   :header-rows: 1

   * - item
     - value
   * - straps
     - 23 VDD and 23 VSS, pitch 60.48 um a pair; the lowest VDD strap spans y = 28.24 to
       32.24 um, the lowest VSS strap of the pairs y = 58.48 to 62.48 um
   * - short strap
     - a 24th VSS strap at y = 20 to 24 um, which stops at x = 6,200.3 um and has its tab on
       the west edge only
   * - pin tabs
     - 46 on VDD and 47 on VSS

Each level has its own 1.5% share of the supply for IR drop. The top's drop is taken with the
supply only at the pin tabs, 1 um inside the west and east edges of each strap, so it includes
the drop along the straps. The partition's drop is taken with the supply on its TopMetal1
pins along their whole length, which the top's straps cross every 60.48 um.
``make power-sources`` checks that the feed points in the top's sign-off configuration are the
ends of the routed straps. Power is taken on the testbench's sustained workload
(``test=workload``) from activity without cell delays, so glitch power is left out.

.. list-table:: Power and IR drop
   :header-rows: 1

   * - figure
     - top
     - partition
     - run
   * - power on the workload, typ corner
     - 141.7 mW, partitions included
     - 25.64 mW each
     - r26
   * - static IR drop, VDD (limit 1.5% a level)
     - 1.300% (15.60 mV)
     - 0.049% (0.59 mV)
     - r26
   * - static IR drop, VSS
     - 1.250% (15.00 mV)
     - 0.099% (1.19 mV)
     - r26
   * - both levels together, worst net
     - 1.35%
     -
     - r26

Sign-off and physical checks
----------------------------

DRC, antennas and LVS are judged by the sign-off command's ``drc``, ``antenna`` and ``lvs``
checks, with the kit's decks unchanged. The partition is signed off in a run of its own. The
top's run reads the partition's GDS and treats the partition as a black box that passed in its
own run, and it treats the kit's SRAMs as black boxes too. Density is not checked at either
level, since fill is placed at chip level. The chip's own DRC of the merged GDS is the first
check that sees the top's wiring over the partitions' layout, and the inside of the kit's
SRAMs.

.. list-table:: Sign-off of both levels, run r26
   :header-rows: 1

   * - level
     - run
     - verdict
     - release bars
     - DRC
     - antennas
     - LVS
   * - ``tpg_partition``
     - r26
     - SIGNOFF PASS, 30 checks
     - passed, 30 checks
     - 0 markers
     - 0 nets
     - clean
   * - ``rugao_tpg``
     - r26
     - SIGNOFF PASS, 31 checks
     - passed, 31 checks
     - 0 markers
     - 0 nets
     - clean

Known limits and open items
---------------------------

Both levels give SIGNOFF PASS, but the design is not signed off in full, because two of the
project's own targets are missed.

* RC correlation. The flow's per-layer RC values, which placement and clock tree synthesis
  use, put too few nets within 10% of extraction on wire capacitance (table below). The
  spread follows each net's surroundings, mainly a neighbour on the next track and the metal
  crossing above and below (run r17), which no value per layer can follow. The slack of
  the 200 worst endpoints agrees within its limit, and the delivered SPEF comes from
  extraction and is not affected.

.. list-table:: RC correlation on the routed partition
   :header-rows: 1

   * - figure
     - limit
     - value
     - run
   * - nets over 50 um within 10% on wire capacitance
     - 90%
     - 42.3% of 10,829
     - r26
   * - the same with the best per-layer values a search found, on the exact routed wires
     - 90%
     - 37.5%
     - r16
   * - slack of the 200 worst endpoints, largest difference
     - 0.25 ns
     - 0.026 ns
     - r26

* Partition utilization. The partition's logic column holds 60.5% after routing against a
  target of 52%, on the outline locked at RTL freeze, while its bands hold 50.4 to 53.8%. The
  partition grew with the mends after release 1.1, to 27,137 cells after synthesis (22,439 in
  release 1.1). The routed partition still signs off.
