.. ==============================================================
.. top_r23.rst
.. Bank pairs apart, slot regions of registers alone
.. ==============================================================

=====================================================
Run top_r23: bank pairs apart, slot register regions
=====================================================

1 Purpose
=========

top_r21 entered detailed routing with 7 overflowed tracks over bank 0
and along the north edge above banks 0 and 1, with the band's logic
packed round the bank row. Since the two beat slots' counter tables are
independent, this run tried a floorplan after that data flow: each
slot's two banks on its own side of the band's centre, and each slot's
pipeline in a placement region of its own. The read-out and the
overflow store, which both slots use, were to take the gap between.

The banks stood as in commit ``99d22a0``: banks 0 and 1 mirrored west
of the centre and banks 2 and 3 east of it, each with its pins toward
the centre, the inner pin channels 80 um apart. The regions were an
earlier form of that commit's ``regions.tcl``, not committed: one box
a slot over the band's full height, from 10 um behind the outer bank to
5 um short of the centre, holding the registers under
``u_counter.g_slot[s].``, ``u_counter.g_bank[2s].`` and
``u_counter.g_bank[2s+1].`` (1,348 and 1,339 registers). The build ran
from the floorplan through global route at 5 threads
(``make -f flow/level.mk LEVEL=aggregator replan``), on the lane of
lane_r13. top_r21's figures at global route below come from the same
target at commit ``606e1bb``, which repeated its 12 and 7 tracks and
its wire length exactly.

2 Results
=========

The placer kept every cell that was not a member out of the regions: 1
named register of another unit and 776 unnamed cells stood inside them,
against some 5,000 logic cells a slot whose loads are all that slot's
registers (top_r25). The
slots' own logic was pushed out, the overflow store went to x 198 to
256 um, and the clock tree's repair ended at -205.6 ps. The global
route stopped with GRT-0116::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1676239        578583           34.52%            14 /  0 / 60314
   M4             1530504        691765           45.20%            24 /  0 / 60499
   M6              969934        439902           45.35%            20 /  0 / 47847
   Total          8842351       2509751           28.38%            58 / 15 / 181813

   [WARNING GRT-1285] 6811 nets must cross the edge of the area from (333.4, 0.0) to (484.5, 210.6) um,
   but at these settings the router counts 3620 tracks across it, so the route can't finish.

The wire length was 1,654,193 um against 839,339 um in top_r21.

A variant with the regions of type SUGGESTED and boxes that stopped at
the inner pin channels behaved the same (204 unnamed cells inside the
regions). Its clock-tree repair started at -323.8 ps, and it was
stopped there.

.. table:: Global route, top_r21 against top_r23

   ============================  ====================  ====================
   Figure                        top_r21               top_r23
   ============================  ====================  ====================
   Overflow, first route         12 tracks             181,813 (stopped)
   Setup after the tree's repair +22.9 ps              -205.6 ps
   Wire length                   839,339 um            1,654,193 um
   ============================  ====================  ====================

3 Next
======

A region of registers alone splits them from their logic. top_r24
places the pairs apart without regions, and top_r25 gives each region
the logic whose loads are all its own registers.
