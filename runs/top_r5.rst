.. ==============================================================
.. top_r5.rst
.. Top routed with the scan enable held to the shift period
.. ==============================================================

===================================================
Run top_r5: scan enable bounded in the flow's mode
===================================================

1 Purpose
=========

The layout flow reads the constraints in the mode ``all``, with no case
analysis, so that one repair covers every sign-off mode. In that mode
the top's ``scan_enable`` input had its 364 ps budget at 909 ps, and
repair buffered it toward all 11,000 scan flops of the band: after the
tree 6,968 endpoints failed, nearly all on SE pins. In every sign-off
mode the enable is held by case analysis, and it changes only between
shift and capture, with the clocks at the shift period.

2 Change
========

In mode ``all`` only, ``constraints/aggregator.sdc`` now bounds paths
from ``scan_enable`` to the 10 ns shift period, as it already bounds
those from ``scan_in``. Sign-off never reads that mode. The top was
rebuilt from commit 2aca233 with this change, on the lane views of
lane_r5.

3 Results
=========

Repair then turned to the band's own paths. The table below compares
the routed top before and after, on the final extraction.

.. table:: Routed top before and after the bound

   ==============================  ==================  ==================
   Figure                          top_r4 (2aca233)    top_r5
   ==============================  ==================  ==================
   Setup after the tree, flow      -164.8 ps           +35.1 ps
   Setup after global route, flow  -93.2 ps            +17.0 ps
   Setup, func/capture/mbist SS    -28.5 / -506.5 ps   +4.0 / 0 ps
   Setup, shift SS                 +644.6 ps           +639.1 ps
   Hold, every mode SS             +11.8 ps            +17.2 ps
   Hold, every mode FF             not read            +8.1 ps
   Global-route overflow, last     206                 180
   Router violations               0                   0
   Cells                           58,457              60,159
   SLVT share                      8.7%                8.1%
   ==============================  ==================  ==================

Sign-off's timing group on this layout (``--only timing``) passed
slack, clocks, sdc, constrained and exceptions, with setup +16.6 ps and
hold +9.7 ps, and failed electrical on one port::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

Repair had removed the stitch's buffer on ``scan_in[0]``. The stitch now
marks its port buffers dont-touch.

4 Not checked
=============

Only the timing group was run on this layout; the whole run follows in
signoff_aggregator.rst.
