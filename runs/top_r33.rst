.. ==============================================================
.. top_r33.rst
.. Top synthesized at high effort
.. ==============================================================

=========================================
Run top_r33: top at high synthesis effort
=========================================

1 Purpose
=========

High effort (item A2 of the specification, section 5.1) took the
clock-gated lane from 56,365 to 53,808 cells at synthesis, and the lane
still met 909 ps after layout (+15.3 ps). This run applied it to the top
as well, with the release 1.2 lane prototype (lane_r18), on the strip
of release 1.1.

2 Results
=========

The top came out 1,806 placed cells smaller (58,507), but missed setup
at SS in functional mode::

   u_registers.status[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1237.28 1260.32  -23.04 (VIOLATED)

The path runs from u_registers.clear_toggle on lite_clk to a status
flop on clk. The lite_clk tree reached its flop 180 ps after the edge
and the clk tree 375 ps, so hold repair strung 21 buffers along the
path (hold9151 to hold17704), and the XNOR and OA331 that high effort
put on it left no room for them.

3 What followed
===============

Synthesis effort is now set by level (SYNTH_EFFORT): high in the lane,
the default at the top, where release 1.1 and top_r32 close this
crossing. The top does not need high effort for its aim of 45,600
cells.
