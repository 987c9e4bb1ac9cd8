.. ==============================================================
.. top_r1.rst
.. First placement of the top with a 33 um band
.. ==============================================================

=============================================
Run top_r1: first placement of the top level
=============================================

1 Purpose
=========

The run placed the top for the first time, on the outline that
``flow/common/size_floorplan.py`` gave from both first syntheses: four
lanes of 192.24 x 159.84 um with 6 um channels, under a band of 33 um,
for a strip of 789.12 x 194.94 um. It was built from a clean export of
commit 9113153, with the lane's views taken from its placed database.

2 Results
=========

Synthesis of the top gave 52,452 cells, 9,438 of them registers. The
placed layout is summed up below (slow corner, ideal clocks).

.. table:: Placed top with a 33 um band

   ==========================  ===============================
   Figure                      Value
   ==========================  ===============================
   Cells after placement       60,320 (31.0% SLVT)
   Setup, func                 WNS -428.5 ps, TNS -339,347 ps
   Hold, every mode            WNS +21.8 ps
   Global-route overflow       149,604 on M2, M4 and M6
   ==========================  ===============================

The global router reported::

   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill,
   up to 804% near (397.9, 158.5) um.

3 Diagnosis
===========

The demand piled up on the horizontal layers at the centre of the band.
The four counter banks (28 um tall) stood in the middle of the 33 um
band and block M1 to M4, so every bus between the row port, the
planner and the lanes had to pass them on M6 alone, or through the
2.5 um left above and below. Repair then buffered detours, and the worst
path (``u_planner.second[130]`` to ``u_planner.plan_group[63]``) spent
670 ps of its 1,266 ps in wire and buffers.

4 Fix
=====

The band became at least 60 um tall, with the counter banks flush with
its north edge, so the horizontal layers below them stay free. To keep
the strip near 4:1 the lane keeps its core area (29,955 um2) and is
reshaped to 205.6 x 145.8 um. Run top_r2 shows the result: overflow
fell from 149,604 to 2,018 and the worst slack from -428.5 to
-208.3 ps.

5 Not checked
=============

Timing reads the lane through views of its placed, unrouted layout,
with ideal clocks, so lane-side arcs are estimates.
