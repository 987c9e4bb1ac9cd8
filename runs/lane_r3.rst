.. ==============================================================
.. lane_r3.rst
.. Lane clock tree and repair against the built tree
.. ==============================================================

============================================
Run lane_r3: lane clock tree and its repair
============================================

1 Purpose
=========

The run continues lane_r2 through clock tree synthesis, to see whether
the flow's hook after the tree (``flow/common/post_cts.tcl``) reads the
port budgets against the built tree and repairs setup and hold in every
mode at once. It was built from commit 5c395ff with the constraints of
commit e41ca54.

2 Results
=========

The tree reached 19,879 sinks through 942 buffers::

   [INFO CTS-0901]  Latency 253.7 - 271.6 ps, skew 18.0 ps, largest slew at a register 40.7 ps

Repair then removed 1,366 buffers, inserted 904, resized 25,557 cells
(19,373 of them to another threshold) and added 2,445 hold buffers,
about 1.7% of the cell area. The table below compares the slow-corner
timing before and after, with propagated clocks and estimated wires.

.. table:: Lane before and after the tree

   ==========================  ================  ================
   Figure                      Placed (lane_r2)  Tree (lane_r3)
   ==========================  ================  ================
   Setup, func and mbist       -88.2 / -345.5    +25.4 / 0
   Setup, capture              -88.2 / -403.7    +25.4 / 0
   Setup, shift                +9,002.8          +9,116.4
   Hold, every mode            +17.5             +23.1
   Cells                       70,407            73,332
   SLVT share                  6.1%              5.8%
   Utilization                 51.2%             52.6%
   ==========================  ================  ================

The first reading after the tree showed every input 213 ps short of
hold, because the report read the constraints without
``clock_tree_built`` and so counted port budgets from the clock source.
``flow/common/mode_timing.tcl`` now sets it for stages behind the tree.

3 Not checked
=============

The lane is not routed, so wires are estimates and the fast corner was
not read. The macros' clock pins are on the same tree as the flops;
their hold margin at the fast corner is open.
