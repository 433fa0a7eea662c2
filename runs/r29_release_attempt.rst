Release run of the two-lane sent list, not released (r29)
=========================================================

Run r29 rebuilt both levels of commit 3bfc87d from a clean clone whose ``build`` folder was an
empty folder of its own, with ``FLOW_THREADS=7``, and ran the steps of ``make signoff`` there.
Both levels give SIGNOFF PASS, but the project's scan check of the routed top fails: one of
its eight chains does not trace from the clock tree stage on. So the hand-off was not made
and there is no release 1.4; release 1.3 (commit 9d5b134) stays the current release, with
both faults of its sent list.

The picture of the routed top is that of run r28, whose final DEF this run rebuilt byte for
byte (runs/pictures/r28_rugao_tpg_route.png).

How the steps ran
-----------------

``make top-gds part-gds part-views`` built both levels in 42 minutes. The steps of ``make
signoff`` then ran as make targets by hand, each with ``FLOW_THREADS=4``: the partition's
whole sign-off first, then side by side the top's whole sign-off (followed by the routed
slack), the top's release bars, and the partition's release bars followed by the project's
checks in ``make signoff``'s order. Flat timing ran before the top's whole sign-off had
written its report, so it could not compare its WNS with the top's sign-off ("top sign-off
report absent"), and ran again after it (PASS, the same figures, sign-off's WNS beside
them). ``make checks-bad``'s targets ran one by one after
the project's checks, ``routed-slack-bad`` after the routed slack.

=========================  ==========  ============================================================
step                       result      notes
=========================  ==========  ============================================================
signoff-part-run           PASS        SIGNOFF PASS tpg_partition, 30 checks, 905 s
signoff-part-release       PASS        SIGNOFF PASS, 30 checks, 591 s
signoff-top-release        PASS        SIGNOFF PASS rugao_tpg, 31 checks, 1,689 s
signoff-top-run            PASS        SIGNOFF PASS rugao_tpg, 31 checks, 5,925 s
setup-results              fails       RC CORRELATION FAIL (42.3%, the listed miss); STAGE MARGINS
                                       PASS
power-sources              PASS
flat-timing                PASS        func slow setup +0.050 ns, hold +0.253 ns; fast setup
                                       +3.670 ns, hold +0.093 ns
clock-insertion            PASS        ``clk`` 3.524 to 3.976 ns, skew 0.451 ns (slow)
scan-shift                 PASS        placed partition and placed top
scan-shift-top-routed      **FAIL**    chain 5 broken after 2,133 flops at ``u_sorter.full_seen[0]``;
                                       785 scan flops on no chain
four-state                 PASS        both levels
view-corners               PASS
top-equiv                  PASS        EQUIVALENT, checked certificate
routed-slack               PASS        0.000 ns at every corner and check over the 200 worst
                                       endpoints; ``routed-slack-bad`` rejected its bad input
checks-bad targets         PASS        each target before ``routed-slack-bad`` rejected its bad
                                       input (the partition's AND-gate copy undecided at
                                       1,686 s, counted as rejected; its NAND copy and the
                                       top's copy NOT-EQUIVALENT)
handoff                    **FAIL**    stops at its scan chain tables: chain 5 broken after 785
                                       elements from ``scan_out[5]``, at ``remap40558/Y`` (a
                                       NAND2)
=========================  ==========  ============================================================

Layout
------

The partition's final DEF is byte for byte that of release 1.3. The top's DEF at placement,
clock tree, global routing, routing, the first ECO round and the final stage are byte for
byte those of the working builds of run r28 (routed at 7 threads as there).

Sign-off figures
----------------

===================================  ======================  ======================
figure                               ``tpg_partition``       ``rugao_tpg``
===================================  ======================  ======================
setup, func, slow / typ / fast       +0.799 / +2.669 /       +0.050 / +2.171 /
                                     +3.162 ns               +2.707 ns
hold, func, slow / typ / fast        +0.304 / +0.172 /       +0.251 / +0.176 /
                                     +0.093 ns               +0.096 ns
setup, shift, slow / fast            +17.644 / +19.004 ns    +8.458 / +15.921 ns
TNS, every mode and corner           0                       0
power on the workload, typ           25.64 mW                139.8 mW
IR drop VDD / VSS (limit 1.5%)       0.049% / 0.099%         1.351% / 1.284%
cells after synthesis                27,137                  43,789
logic cells (ceiling)                26,152 (48,000)         41,942 (42,000)
registers                            3,973                   7,230
cells placed, cell area              33,232, 522,542 um2     63,044, 1,015,197 um2
wire length                          1,865,699 um            6,042,884 um
die area (locked goal)               1,503,107 um2           8,752,165 um2
lines / branches covered             98.90% / 97.21%         99.14% / 97.39%
mutants caught, all / control        96.7% / 100%            96.7% / 100%
hits per cycle, latency              1.000, 33 cycles        1.000, 33 cycles
===================================  ======================  ======================

Lines from the top's release-bar report::

    setup/func/slow_1p08V_125C 0.050156 ns (at least 0), u_correlator.g_arrival[2].word[9]$_DFF_P_/Q to u_sorter.search_match[14]$_DFF_P_/D
    hold/func/slow_1p08V_125C 0.25138 ns (at least 0), u_sorter.g_place[12].stored[47]$_DFF_P_/Q to u_correlator.g_update[1].g_slot[1].word[51]$_DFF_P_/SCD
    drop/VDD 1.3508 % (at most 1.5), 16.2 mV at _66750_ (3634.22, 1221.3)
    cells 41942 cells (at most 42000), buffers and ties aside; 28000 planned
    registers 7228 of 7230 registers' next states proved equal to the RTL
    random 0 differences from the RTL in 64 random runs of 20000 cycles

The mutant survivor is 18 (``u_register_file.u_req_sync.stage1`` never reset), as in release
1.3. The kit's extra DRC rules are left out at the release bars for a design of over 10,000
cells; the top's whole run runs them.

The project's checks
--------------------

* Clock insertion: ``clk`` 3.524 to 3.976 ns at the slow corner, skew 0.451 ns (limits 5.1
  and 0.7 ns), 0.380 ns typical and 0.285 ns fast; the partitions' means 3.681 to 3.724 ns and
  the top's 3.803 ns; the latest sink is ``u_sorter.g_place[4].stored[37]``; SRAM offsets at
  most 0.178 ns in the partitions and 0.095 ns at the top.
* Flat timing, func slow: setup +0.050 ns, hold +0.253 ns; fast: setup +3.670 ns, hold
  +0.093 ns; port paths at func, slow, +2.463 ns from the inputs and +0.676 ns to the
  outputs.
* Scan shift: 4 partition chains of 1,001 to 1,002 flops and 8 top chains of 2,916 to 2,918
  flops on the placed top, each shifting clean.

Why the routed top's chain 5 breaks
-----------------------------------

On the placed netlist the chain runs from ``u_sorter.full_seen[0]`` through an inverter, a
buffer that the placement's wire cut put in (``max_length23440``) and a second inverter into
the scan input of ``u_sorter.event_drop[0]``. The setup repair of the clock tree stage, which
may rebuild logic at the higher effort, wrote that branch anew from nets near by: the second
inverter is now fed by ``NAND2(NAND2(NOT full_seen[0], net27800), full_seen[0])``, which
equals ``NOT full_seen[0]`` whatever ``net27800`` is. The shift still works in value, but the
chain passes through logic that a functional net enters, which the check does not accept and
a test tool would not trace. The netlists of the clock tree, global route, route, first ECO
round and final stage all break there; the placed one does not. The same repair ran at that
effort in release 1.3 without touching a chain. Of run r28's working builds, the two without
the wire cut trace clean (the flow of run r27 at global routing, and the build with estimates
from the rules alone at its final stage); the one with the cut breaks at the same flop.

One mend at that cause was tried in a working build during this run (not in the tree): the
top's repairs kept rebuilt logic to each cone's own leaves, which its higher effort otherwise
does not (``set_opt_config -keep_cones 1``, in the tools' hooks, at every stage's load). All
eight chains then traced at global routing, but global routing ended at -0.446 ns against
+0.366 ns, with 2,957 hold buffers, and detailed routing left 2,262 violations, 19 antenna
faults and 33 wiring faults; it was stopped there. The mend is still to find: one that keeps
the scan branches out of rebuilt logic (the wire cut's buffers on them, or the rebuilding of
logic near them) without giving up the timing that the cut and the rebuilding bought.

What failed or was not checked
------------------------------

* The routed top's scan chain 5 does not trace, so the project's scan check of the routed top
  fails and ``make handoff`` stops on it. No release was made.
* ``make signoff`` as one command did not run; its steps ran as above, in parallel where none
  needs another's result, after a flat timing run that came too early was repeated.
* RC correlation and the partition's column utilization stay listed misses.
