Release bars and hand-off views (r10)
=====================================

The layouts of run r08 were taken through sign-off's release bars, ``signoff run
signoff/NAME.toml --release``, on 8 threads, the partition first. These runs and the
hand-off below used commit 09c7bee. The release runs every check of a full run except the
kit's extra DRC rules, which it leaves out above 10,000 cells, and requires that nothing is
open. Both levels passed::

    PASS  drc          3 of 3 items passed, 539 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 569 s
    PASS  lvs          10 of 10 items passed, 576 s
    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  slack        48 of 48 items passed, 227 s
    PASS  lvs          11 of 11 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 1250 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rugao_tpg: 31 passed; not applicable: frozen, rebuilt, faults

The figures equal run r08's: setup +0.850 and +0.354 ns, hold +0.083 and +0.079 ns, 24.19
and 117.8 mW, 22,546 and 37,370 cells after synthesis. The top took 21 minutes against
140 for the full run, most of the difference being the extra rules. The extra rules ran in
run r08's full runs and passed there.

The release bars judge sign-off's own checks only. The project's RC correlation (run r06)
still misses its capacitance target and stays in signoff/pending, so the design is not
signed off in full.

Hand-off views
--------------

``make handoff`` collected the views of this layout into ``build/handoff`` (28 files, 288 MB):
GDS, netlist and SPEF of both levels, the partition's LEF and its slow, typ and fast
Liberty, each level's SDC by mode as written and with the budgets resolved to numbers on
the routed database, the technology set-up (cell lists, layer RC table, tracks) with the
stage margins, the commit and a SHA-256 manifest. *Rugao-TPG integration notes* describes
them. No LEF or Liberty of the top is built.

Rebuild
-------

After the flow's tool-specific options moved into the tool's hooks (commit ad91f11), both
levels were rebuilt from an empty build folder on 8 threads in 4 minutes. The DEF, the
netlists, the SPEF and the partition's LEF and Liberty came out equal byte for byte to the
ones signed off in runs r08 and r10, and both GDS files equal but for their time stamps,
so those sign-offs hold for this flow.
