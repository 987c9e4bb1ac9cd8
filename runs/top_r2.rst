.. ==============================================================
.. top_r2.rst
.. Placement of both levels on the 4:1 strip
.. ==============================================================

================================================
Run top_r2: both levels placed on the 4:1 strip
================================================

1 Purpose
=========

The run placed the reshaped lane (lane_r2) and then the top on the
strip of 851.33 x 210.60 um, band 60.48 um, from a clean export of
commit 5c395ff with ``make place-lane`` and ``make place-top``.

2 Results
=========

The two levels are summed up below. Timing is the slow corner with
ideal clocks and estimated wires; shift mode runs at 10 ns.

.. table:: Placed levels at 909 ps

   ================================  ====================  =====================
   Figure                            Lane                  Top
   ================================  ====================  =====================
   Cells after synthesis             65,626                54,449
   Registers                         19,874                9,962
   Cells after placement             70,407 (6.1% SLVT)    63,374 (7.6% SLVT)
   Utilization                       51.2%                 75.0% with the lanes
   Setup, func and mbist             -88.2 / -345.5 ps     -208.3 / -86,626 ps
   Setup, capture                    -88.2 / -403.7 ps     -207.3 / -84,717 ps
   Setup, shift                      +9,002.8 ps           +575.2 ps
   Hold, worst mode                  +17.5 ps              +24.6 ps
   Global-route overflow             0                     2,018 (14.4% used)
   Scan chains                       4 of 4,967 to 4,969   8 of 11,149 to 11,151
   ================================  ====================  =====================

Each top scan channel holds one top chain of 1,213 flops and two lane
chains, with 9 lockup latches: one where chain 0 passes from lite_clk
to clk, and one ahead of each channel's first lane.

3 Long paths
============

The lane's failing paths are in the rank selector and on the row
path::

   u_rank.u_scale.s1_low[8]    -> u_rank.u_scale.s2_frac[14]     -88.2 ps
   u_match.match_select0[48]   -> u_writer.data[6]               -34.8 ps
   u_writer.fill_select[51]    -> u_writer.data[68]              -10.3 ps

At the top, most failing paths cross the strip, between a lane at one
end and a unit in the middle or at the other end::

   u_counter.u_readout.data_slot[0]  -> u_counter.u_readout.entry_group[38]  -208.3 ps
   u_lane0/result_valid              -> u_planner.u_unplaced.level[1]        -202.1 ps
   u_planner.carry_room[31]          -> u_planner.plan_status[7]             -184.3 ps
   u_lane0/result_valid              -> u_egress.idle                        -164.1 ps
   u_reset_core.reset_stages[1]      -> u_egress.u_queue.entries[93]         -160.0 ps
   u_sequencer.cfg_fraction[9]       -> u_lane3/cfg_fraction[9]              -145.9 ps
   u_egress.u_queue.level[0]         -> u_lane0/result_ready                 -124.0 ps

The lane's result port is 600 um from the egress for lane 0, and the
configuration and reset reach lane 3 from the west end, so these need a
register stage near each lane; the counter readout and planner paths
are logic depth.

.. figure:: top_r2_placed.png

   Top placement by unit: counter (green), planner (cyan), egress
   (blue), ingress (orange), MBIST (purple), registers (magenta), TAP
   (brown), lanes and memories (grey).

.. figure:: lane_r2_placed.png

   Lane placement by unit, coloured as in lane_r1.

4 Not checked
=============

No clock tree, routing or extraction was run, so skew, routed wires
and fast-corner hold are open. The lane views at the top come from its
placed layout, and every macro path rests on typical-only views.
