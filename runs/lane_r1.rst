.. ==============================================================
.. lane_r1.rst
.. First synthesis and placement of the lane
.. ==============================================================

======================================
Run lane_r1: first placement of a lane
======================================

1 Purpose
=========

The run sizes the lane core from its first full synthesis and places
the lane at 909 ps, to read the slow-corner timing of every mode and
the routing demand before the top is floorplanned. It was built from a
clean export of commit 5dc74b7 with ``make place-lane``.

2 Synthesis and core size
=========================

Synthesis gave 70,439 cells, of which 23,561 are registers, in
14,719 um2 with the five macros. The plan had assumed 21,000 cells a
lane. The registers by unit, counted in the placed layout, are listed
below.

.. table:: Lane registers by unit

   =============  =========
   Unit           Registers
   =============  =========
   u_writer       8,908
   u_final        7,864
   u_rank         2,334
   u_results      1,494
   u_match        1,249
   u_runs         757
   u_mbist        379
   u_store        300
   =============  =========

``flow/common/size_floorplan.py`` took the cell area of an earlier
synthesis of the same units (11,286 um2), grew it by 15% for repair,
tree and scan, added 2,897 um2 of macros and divided by 0.53. That
gives a core of 29,955 um2, 190.08 x 157.68 um, and a lane outline of
192.24 x 159.84 um. The four lanes and the band then make a strip of
about 789 x 194 um instead of the planned 540 x 135 um.

3 Results
=========

The placed layout is summed up below. Timing is the slow corner with
ideal clocks, estimated wires and the tables as they stand.

.. table:: Placed lane at 909 ps

   ==========================  =============================
   Figure                      Value
   ==========================  =============================
   Cells after placement       75,978 (6.6% SLVT)
   Cell area                   14,057 um2
   Utilization                 56.6% with macros
   Setup, func/capture/mbist   WNS -10.4 ps, TNS -11.3 ps
   Setup, shift (10 ns)        WNS +9,080.6 ps
   Hold, every mode            WNS +14.6 ps
   Global-route overflow       0 (24.4% of tracks used)
   Scan                        4 chains of 5,888 to 5,891
   ==========================  =============================

Two endpoints fail, both in the rank selector's fraction product::

   u_rank.fraction[1][2]$_SDFFE_PP0P_ -> u_rank.s1_product[1][25]$_SDFFE_PP0P_   -10.4 ps
   u_rank.fraction[2][1]$_SDFFE_PP0P_ -> u_rank.s1_product[2][21]$_SDFFE_PP0P_    -0.8 ps

The next paths within 20 ps of the period are the same product, the
rank selector's scale stage (``u_rank.scale_mant_delay`` to
``u_rank.u_scale.s1_high``), the group match (``u_match.match_valid``)
and the final pass's input walker (``u_final.u_input_walker.left``).
The tightest global-route cell is at (170, 66) um, in the writer's
region, at 103% of what detailed routing can fill.

.. figure:: lane_r1_placed.png

   Placement by unit: writer (lime), final pass (red), rank select
   (orange), result queue (purple), group match (green), run table
   logic (cyan), key store (magenta), MBIST (blue), macros (grey).

4 Decisions
===========

The core outline of section 2 is kept in ``flow/lane/config.mk``. The
rank selector's product needs one more pipeline stage or a narrower
partial product before the tree is built, because clock skew and
routed wires will take more than the 10 ps that it misses now. The
cell count is three times the plan's, mostly flops of the writer's
pending keys and the final pass, which the plan's 21,000 did not
foresee.

5 Not checked
=============

The run stops at placement, so no clock tree, routing, extraction or
fast-corner hold was done. Macro timing rests on the typical-only
fakeram views, so every figure near them is an estimate.
