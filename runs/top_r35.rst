.. ==============================================================
.. top_r35.rst
.. Release 1.2 strip, first layout
.. ==============================================================

================================================
Run top_r35: release 1.2 strip, first layout
================================================

1 Purpose
=========

This run lays out the top on the release 1.2 strip of 800.28 x
200.34 um, with the lane of lane_r22, at the placement density of
release 1.1 (0.55).

2 Results
=========

The top met 909 ps by 5.3 ps at SS and held by 10.1 ps at FF, but
entered detailed routing with 3 overflowed tracks::

   Total          8709701       1179008           13.54%             2 /  0 /  3
   comment: capacity:17 usage:19 congestion:2
   bbox = (416.6700, 149.9100) - (417.2400, 150.4800)

The congestion map puts the edges in the band's centre, round the row
ports and the carry table, where 0.5% to 0.7% of the die reads above
100% of what detailed routing can fill in every run since top_r32. The
band is 19 um narrower than on the release 1.1 strip, and its ends are
lightly used. The sign-off drop, with the lanes' current not counted,
was 1.23% at VDD and 1.72% at VSS (``--only power,ir``), against 1.55%
and 1.84% in top_r32, because the bank row now lies over the bump row at
y 175 um.

3 What followed
===============

A band of 62.1 um, which keeps the band's area of release 1.1, still
left 1 track at global route (top_r36). A placement density of 0.48
spread the band's cells toward its ends and gave no overflow, but the
read-out's paths lost 2 ps between global and detailed route and ended
at -1.8 ps (top_r37). With a setup margin of 10 ps in the repair, the
top met 909 ps by 25.6 ps at SS and held by 8.8 ps at FF, with no
overflow and no router violation (top_r38). Those settings are in
flow/aggregator/config.mk.
