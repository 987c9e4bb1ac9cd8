.. ==============================================================
.. lane_r11.rst
.. Lane outline at 53% of its routed cells
.. ==============================================================

==============================================
Run lane_r11: lane outline at 53% utilization
==============================================

1 Purpose
=========

The lane of lane_r10 filled 51.0% of its 207.792 x 147.960 um outline,
against the specification's 53%. ``flow/common/size_floorplan.py`` now
takes the routed lane's cell area (12,387 um2) as it is and holds the
core height of 145.8 um, and gave an outline of 200.016 x 147.960 um
(specification section 5.1). The lane was built from commit 6258853
through GDS with ``make -f flow/level.mk LEVEL=lane finish``, at 5
threads.

2 Floorplan check
=================

``scripts/check_floorplan.py`` accepted a lane from 48% to 58%. It now
holds a routed lane to 52% to 54% and a placed one to 50% to 54%. To see
the rule fail, the lane was placed at the old outline (commit 45a6a44)
and the new check run on it, which gave::

   FAIL  utilization              48.9% of the core, placed, plan 50 to 54%
   1 rules failed

At the new outline the same check passed on both layouts::

   PASS  utilization              50.6% of the core, placed, plan 50 to 54%
   PASS  utilization              52.2% of the core, routed, plan 52 to 54%

3 Results
=========

The layout routed with no global-route overflow and no router
violation. Its figures are compared with lane_r10 below. Flow timing is
on the final extraction with the tables as they stand. The sign-off
figures come from ``signoff run signoff/lane.toml --only
slack,electrical --out build/so-lane-1``, which passed 72 of 72 slack
items and 25 of 25 electrical items.

.. table:: Lane before and after the resize

   ============================  ====================  ====================
   Figure                        lane_r10              lane_r11
   ============================  ====================  ====================
   Outline                       207.792 x 147.960 um  200.016 x 147.960 um
   Die area                      30,745 um2            29,594 um2
   Utilization, routed           51.0%                 52.2%
   Cells                         72,296                69,690
   Cell area                     12,387 um2            12,173 um2
   Setup, SS, flow               not kept              +23.2 ps
   Hold, FF, flow                not kept              +7.7 ps
   Setup, SS, sign-off           +53.8 ps              +30.6 ps
   Hold, FF, sign-off            +8.5 ps               +7.5 ps
   SLVT share                    4.2%                  3.6%
   Hold buffers, share of area   3.33%                 2.36%
   Global-route overflow         2                     0
   Router violations             0                     0
   ============================  ====================  ====================

The cell area fell by 1.7% with the narrower core, so the lane reads
52.2% and not the 53.0% that the generator aimed at. This is within the
point that the check allows, and the outline was not sized again.

4 Not checked
=============

Only the slack and electrical groups of sign-off were run. lane_r13
rebuilt this layout byte for byte after lane_r12, and the top of
top_r16 stands on it. Paths at the macros are estimates, because their
views are typical only.
