The flow's routed timing at sign-off's RC corners (r18)
=======================================================

Up to run r15 the flow extracted each routed level once with the kit's nominal rules and read
that one SPEF at every corner. Sign-off takes the same rules' capacitance 1.12 times at the
slow corner and 0.88 times at the fast one, so the flow read the routed top at +0.710 ns of
setup slack where sign-off found +0.394 ns (run r15). This run makes the flow extract, time,
repair and hand off at the RC corners that sign-off uses, and re-derives the stage margins on
that basis. The RTL and the partition's layout are those of run r14. The run built commit
2d245c7, on 8 threads for the layout and one thread a session for the timing tables.

First attempt: the router's own extraction
------------------------------------------

The first version kept the extraction inside the layout tool and wrote a max and a min SPEF
from it, with the factors 1.12 and 0.88 in the capacitance unit of the header. ``make
routed-slack`` times each level's final layout in the mission mode's constraints twice, on the
flow's files and on sign-off's extraction (``signoff run ... --only parasitics``), and compares
the worst endpoint and the 200 worst sign-off endpoints of each corner and check::

    corner and check   flow worst  sign-off  difference  largest     mean  compared
    tpg_partition_slow_max  0.912     0.922      -0.010   -0.011   -0.005       200
    tpg_partition_fast_max  3.292     3.286      +0.006   -0.029   -0.000       200
    rugao_tpg_slow_max      0.397     0.483      -0.086   -0.094   -0.059       200
    rugao_tpg_fast_max      2.894     2.897      -0.004   +0.038   +0.003       200

The corners were now right, but the two extractions were not the same. Net by net, the
layout tool's total capacitance over sign-off's had a median of 1.023 in the partition and
1.024 in the top, with 5% to 95% of the nets between 0.974 and 1.101 (partition) and 0.992
and 1.088 (top). Sign-off runs the open extractor, so the flow now does the same.

The change
----------

* ``flow/stages/extract.tcl`` reads a stage's DEF with the views that sign-off reads, runs
  the open extractor with the kit's rules (cut resistances from the technology LEF, equal to
  sign-off's) and writes ``STAGE.spef`` (nominal, for typ), ``STAGE.rc_max.spef`` and
  ``STAGE.rc_min.spef`` (``flow/lib/parasitics.tcl``). It runs after routing and again after
  the ECO; the top took 35 s.
* The route stage now ends at the routed, filled layout and its checks. A new ECO stage
  (``flow/stages/eco.tcl``) reads the routed layout with the max SPEF at the slow corner and the
  min SPEF at the fast one, reports that timing (``eco.rpt``), and repairs setup below the
  routing margin or hold below the block's ECO hold margin. Only the nets of new, resized or
  moved cells lose their wires, and the router joins them again. A final stage
  (``flow/stages/report.tcl``) times and checks the final layout on its own extraction.
* Each partition view is written on its corner's SPEF (slow on max, fast on min).
* The scale factors come from the technology set-up (``extraction_scale`` in
  ``platform.tcl``), next to the per-layer values, which already carried them.

``make part-gds part-views top-gds top-views`` took 3 minutes 31 seconds from synthesis. The
partition's final DEF is byte for byte that of run r14. The top was laid out again, because
the partition's slow view now has the higher RC: 47,551 cells (47,215 in run r15).

Result
------

``make routed-slack``, the flow's final SPEF against sign-off's extraction of the same
layout::

    corner and check   flow worst  sign-off  difference  largest     mean  compared
    tpg_partition_slow_max      0.922     0.922      +0.000   +0.000   +0.000       200
    tpg_partition_slow_min      0.283     0.283      +0.000   +0.000   +0.000       200
    tpg_partition_fast_max      3.286     3.286      +0.000   +0.000   +0.000       200
    tpg_partition_fast_min      0.081     0.081      +0.000   +0.000   +0.000       200
    rugao_tpg_slow_max          0.362     0.362      +0.000   +0.000   +0.000       200
    rugao_tpg_slow_min          0.290     0.290      +0.000   +0.000   +0.000       200
    rugao_tpg_fast_max          2.808     2.808      +0.000   +0.000   +0.000       200
    rugao_tpg_fast_min          0.088     0.088      +0.000   +0.000   +0.000       200
    ROUTED SLACK PASS

The flow's routed slack now equals sign-off's to the picosecond at both corners, setup and
hold, at the worst endpoint and over the 200 worst, on both levels. The check's tolerance is
0.010 ns. On its bad input, the nominal SPEF read at every corner as before, it fails: the
top's slow setup reads +0.767 ns against +0.362 ns (the largest endpoint +0.517 ns), close to
the gap that run r15 showed.

========================================  ===================  ===================
top, routed, slow corner setup            before (r15)         after (r18)
========================================  ===================  ===================
flow's own report                         +0.710 ns            +0.362 ns
sign-off's extraction, same layout        +0.394 ns            +0.362 ns
difference, worst endpoint                +0.316 ns            0.000 ns
========================================  ===================  ===================

Neither level needed an ECO: the partition read setup +0.922 ns and hold +0.069 ns in the
flow's constraints, the top +0.362 ns and +0.088 ns, against margins of 0. To see the repair
run, the partition's ECO was run once in a copy of the build with its hold margin raised to
0.12 ns by a hook: 1,772 nets were routed again in 36 s, fast hold went from +0.069 to
+0.144 ns and setup from +0.922 to +0.921 ns, with no router, antenna or wiring fault.

Stage margins
-------------

``make stage-margins`` on the routed partition, with the routed stage added::

    stage      margin  period      from  compared  max all  p99 all   median
    place       0.500    6.0%     given      8742    2.063    0.930    0.026
    cts         0.050    0.6%     given      8742    0.566    0.237   -0.031
    groute      0.050    0.6%     given      8743    0.802    0.350    0.006
    route       0.000    0.0%     given      8743    0.027    0.000   -0.000
    STAGE MARGINS PASS

The mission's three stages are placement, clock tree and routing. Routing's margin is carried
by global route: repair there keeps 0.050 ns, which covers detailed routing, fill and the step
from estimated wires to extraction up to sign-off, whose largest loss over the 200 worst
sign-off endpoints is 0.042 ns. The routed stage is timed on sign-off's own extraction at its
corners, so detailed routing needs no margin of its own: its largest loss over the 200 worst
is 0.000 ns (0.027 ns at one endpoint outside them), and the ECO aims at zero. No endpoint
that met its margin at placement fails at sign-off.

Against sign-off's own report
-----------------------------

The partition's whole sign-off on this build (SIGNOFF PASS, 30 checks, 12 minutes on 8
threads) reads setup +0.921 ns at the slow corner, where the tables read +0.922 ns, and hold
+0.0876 ns at the fast corner from ``u_ghost_arbiter.g_entry[8].count_q[4]`` to
``u_hit_store.g_flags[2].valid_r[63]``, the second endpoint of the tables at +0.0876 ns. The
tables' worst fast hold, +0.081 ns at the output ``stat_cand_suppressed``, is a port check,
which sign-off times on the budgets of its own configuration and reads at +0.123 ns. The
top's whole sign-off and the project's checks on the new top are recorded with the release
run (r19).
