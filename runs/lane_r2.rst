.. ==============================================================
.. lane_r2.rst
.. Lane reshaped for the 4:1 strip
.. ==============================================================

========================================
Run lane_r2: lane reshaped for the strip
========================================

1 Purpose
=========

After top_r1 the top band grew to 60 um, so the lane was reshaped to
keep the strip near 4:1. Its core area stays that of its first
synthesis (29,955 um2); ``flow/common/size_floorplan.py`` chose a core
of 205.63 x 145.80 um, in a lane of 207.79 x 147.96 um. The run was
built from commit 5c395ff.

2 Results
=========

The figures are in top_r2, which placed both levels from the same
commit. Against lane_r1 the key figures moved as below; the RTL changed
between the two runs as well: the lane lost 3,687 registers, and the
rank selector's fraction product no longer fails.

.. table:: Lane before and after

   =======================  ===============  ===============
   Figure                   lane_r1          lane_r2
   =======================  ===============  ===============
   Core (um)                190.08 x 157.68  205.63 x 145.80
   Registers                23,561           19,874
   Utilization              56.6%            51.2%
   Setup WNS, func          -10.4 ps         -88.2 ps
   Hold WNS                 +14.6 ps         +17.5 ps
   Global-route overflow    0                0
   =======================  ===============  ===============

The new worst path is the rank selector's scale stage
(``u_rank.u_scale.s1_low`` to ``u_rank.u_scale.s2_frac``), which is
logic depth and was 17.6 ps from failing in lane_r1.

3 Not checked
=============

The same as lane_r1: no tree, routing or extraction.
