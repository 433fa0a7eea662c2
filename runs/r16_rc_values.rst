Per-layer values searched against extraction (r16)
==================================================

Run r16 reads the routed partition of run r14 (the layout that run r15's top stands on) with
sign-off's slow-corner extraction, as ``make rc-correlation`` does, and asks one more
question of it: could any set of per-layer capacitance values meet the target of 90% of the
nets over 50 um within 10% of extraction? Nothing was laid out again and no figure of sign-off
changed.

Command: ``make rc-correlation RC_CHECKS=build/checks/rc_correlation_search``, with the
search that this record's commit adds to the correlation script (about 12 s, 4 threads), on
the partition database and extraction that the build of commit 857b7b7 left. No layout
changed, so the partition's picture of run r14 stands for this run.

What was added
--------------

A least-squares fit minimizes the squared relative error, which is not the share of nets
inside the band. The script now also searches for the values that bring the most nets within
10% on the exact routed lengths of each net: coordinate ascent, one layer at a time, where
each net gives an interval of the layer's value that keeps it inside the band and a sweep
over the interval ends picks the value inside the most intervals. It starts from the values
in use, from the fitted values, from the values in use scaled by 0.8 to 1.3, and from 24
sets drawn around them with a fixed seed (each layer scaled by 0.6 to 1.5). The best set found
is reported. This is a search, not a proof that no better set exists.

Result
------

Excerpt of ``summary.rpt``::

   nets routed over 50 um: 9486 (750 clock)
   judged on wire capacitance: 41.7%, limit 90%
     reading                           5%     25%  median     75%     95%  within
     global route estimate         -0.309  -0.174  -0.071  +0.043  +0.210  41.7%
     per-layer values on routes    -0.307  -0.186  -0.056  +0.108  +0.318  32.2%
     fitted values on routes       -0.313  -0.193  -0.062  +0.096  +0.306  32.6%
     best per-layer values found on routes (coordinate ascent from 31 starts): 37.5% within 10%
   per-layer values on routes, median error by share of coupling in the extraction
       0% to  20%   3928 nets  median +0.134
      20% to  40%   3546 nets  median -0.106
      40% to  60%   1911 nets  median -0.256
      60% to  80%    101 nets  median -0.387
   nets under 10% coupling by main layer: share within 10% of the group's median
   (extraction over the per-layer values on routes)
     Metal2       735 nets  median 0.861  within 83.0%
     Metal3       648 nets  median 0.826  within 65.9%
     Metal4       480 nets  median 0.766  within 57.9%
     Metal5       402 nets  median 0.899  within 44.3%
     TopMetal1     10 nets  median 0.897  within 60.0%
   RC CORRELATION FAIL

The best values found, taken on the exact routed wires, bring 37.5% of the nets within 10%
(the same values counted again from the net table, whose lengths are rounded to 0.1 um, give
37.4%). The search says nothing of the global route estimate in use, whose lengths differ
from the routed ones and which reaches 41.7%; it shows that exact lengths with the best
values found would not reach the target either.

Even the nets with under 10% of their capacitance in coupling, grouped by the layer that
carries most of their length, keep only 44.3% (Metal5) to 83.0% (Metal2) within 10% of their
own group's median capacitance per um. The spread comes from each net's surroundings
(neighbours on its layer and what runs above and below), which a value per layer cannot
follow. The target stays missed and is listed in signoff/pending; the endpoint half of the
correlation holds (0.048 ns of 0.25 ns).

What was not tried: routing every signal net at wider spacing to lower and even out coupling.
The figures above show that the nets with little coupling alone already spread beyond the
band, so the change would cost routing tracks without reaching 90%; it was not run.
