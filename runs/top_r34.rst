.. ==============================================================
.. top_r34.rst
.. Strip of 805.464 x 199.26 um
.. ==============================================================

====================================================
Run top_r34: strip of the first release 1.2 outline
====================================================

1 Purpose
=========

This run placed the top on the strip that the first release 1.2 lane
outline gave (lane_r20): 805.464 x 199.26 um, from
``flow/common/size_floorplan.py --lane-cells-um2 10942``.

2 Results
=========

The top met 909 ps (+29.1 ps at SS, +6.7 ps hold at FF), but entered
detailed routing with 1 overflowed track, and the flow's own drop rose
to 2.76% at VDD and 2.92% at VSS from 2.32% and 2.22% in top_r32. The
sign-off's bump list, written by ``flow/common/bump_sources.py`` from
the final DEF, had 384 points against 510: a bump counts only where its
whole 50 um pitch lies on the die, and at 199.26 um the row at y 175 um
does not.

3 What followed
===============

size_floorplan.py raises a strip that falls just short of a whole number
of bump pitches to it. The lane outline became 195.264 x 137.7 um and
the strip 800.28 x 200.34 um (lane_r21, top_r35).
