.. ==============================================================
.. top_r3.rst
.. Top on lane views from the lane's clock tree
.. ==============================================================

============================================
Run top_r3: top clock tree on lane tree views
============================================

1 Purpose
=========

The run takes the top through its clock tree. It was built from commit
5c395ff with the constraints and view script of commit be896bc, on the
lane of lane_r3.

2 Failed attempt
================

The first tree was built on lane views written from the placed lane.
Their clock pin carried the load of every lane flop::

   pin("clk") { ... capacitance : 5639.5796; ...
   [INFO CTS-0102]  Path depth 3 - 83
   [INFO CTS-0901]  Latency 2130.9 - 3028.5 ps, skew 897.5 ps, largest slew at a register 7372.5 ps

Views written from the lane's tree show the tree's root instead (9.5 fF)
and carry its insertion delay in their arcs. The root Makefile now
builds the lane's tree before it writes the views for the top.

3 Results
=========

The table below gives the slow-corner timing of the top placed on the
new views and after its tree and repair, with propagated clocks and
estimated wires.

.. table:: Top before and after the tree

   ==========================  =================  =================
   Figure                      Placed             Tree
   ==========================  =================  =================
   Setup, func and mbist       -182.8 / -31,926   -96.4 / -4,106
   Setup, capture              -182.8 / -31,894   -96.4 / -3,952
   Setup, shift                +314.3             +317.5
   Hold, every mode            +18.0              +17.7
   Cells                       61,236             64,924
   SLVT share                  6.6%               11.8%
   Global-route overflow       2,699              3,666
   ==========================  =================  =================

The clk tree reached 9,577 sinks, the four lanes among them::

   [INFO CTS-0901]  Latency 214.5 - 451.3 ps, skew 236.8 ps, largest slew at a register 38.0 ps

Repair added 2,490 hold buffers. The failing paths left after it are::

   u_lane0/result_valid              -> u_planner.u_unplaced.level[1]           -96.4 ps
   u_planner.carry_room[20]          -> u_planner.plan_status[7]                -36.8 ps
   u_counter.u_readout.pending[72]   -> u_counter.g_bank[1].u_bank.macro_raddr  -33.8 ps
   u_counter.g_pair[1].u_pair.issue  -> u_counter.g_bank[3].u_bank.macro_raddr -32.3 ps

Lane 0's result port reaches the planner's unplaced queue and the
egress arbiter across the strip in one cycle; a register stage beside
each lane would remove the worst of them.

.. figure:: top_r3_placed.png

   Top placement by unit, coloured as in top_r2.

4 Not checked
=============

No routing, extraction or fast corner. The lane's views come from its
tree, not from its routed layout, and the 237 ps of skew is mostly the
lanes' insertion delay against the band's flops, which the tree builder
did not balance.
