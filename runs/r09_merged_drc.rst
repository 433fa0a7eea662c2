Merged top GDS around sign-off's DRC markers (r09)
===================================================

Run r08's top sign-off passed DRC, but the deck's own reports in its drc folder held 20
markers: 9 Metal2 spacing (M2.b, in the back-end report) and 11 Metal2 minimum area (M2.d,
in the last extra-rules report). All lay on partition wiring within 3 um of a partition's
south or north edge, where the partition's own sign-off run had found none. We listed them
as open until they were explained. The check ran from the working tree on top of commit
252871b, on the merged GDS of run r08, and was committed with this record in 3eaf784.

Cause
-----

Sign-off checks the top with each partition as a black box. Its checked GDS keeps only
partition shapes near the edge, and the cut drops some of the via cells that join them.
At (844.42, 46.07) in ``u_part0``, for example, the merged GDS has the partition's Metal2
pin wire, a 5 nm router patch and the Metal2 pads of a Via1 and a Via2, which together
form one clean polygon. The checked GDS keeps the wire, the patch and the Via2 pad but not
the Via1 pad above 46.055, which leaves a 45 nm notch (M2.b). At (5643.1, 1040.6) in
``u_part3`` the 0.2 x 0.52 um wire keeps its shape while both via pads under it are
dropped, so it stands alone under the rule's area (M2.d). Every one of the 20 shapes
belongs to the partition's own cell, with no top wiring among them. Sign-off does not
count markers inside a black box, which is why it passed.

Check
-----

``make drc-windows`` (``scripts/drc_windows.py``) reads every marker in sign-off's drc
reports, cuts a 20 x 20 um window around each from the real merged GDS
(``build/rugao_tpg/final.gds``), and runs the kit's deck on the windows, density rules
aside. Markers within 3 um of a window's edge come from the cut itself and are not
counted. The 20 markers lie in 16 windows::

    drc_windows: 9 reports, 16 marker places
    drc_windows: 3389 markers in 16 windows, 0 away from the window edges
    drc_windows: PASS

``make drc-windows-bad`` runs the same with an isolated 0.2 x 0.2 um Metal2 square added
to the first window, and must fail, which it did::

    drc_windows: 3390 markers in 16 windows, 1 away from the window edges
    drc_windows:   M2.d near (844.000, 46.000)
    drc_windows: FAIL 1 markers in the merged GDS

The check took 90 s on 4 threads. The target joins ``make signoff`` after the top's
sign-off run, and the item left signoff/pending.

Not checked
-----------

The windows cover the places that sign-off's cut view flagged, not the whole merged GDS.
The rest of each partition is checked in the partition's own sign-off run on the same GDS
file that the merge places, and the top's shapes against the partitions' edge shapes are
checked by the top's sign-off.
