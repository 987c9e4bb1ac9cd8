.. ==============================================================
.. top_r4.rst
.. First routing of the top on routed lane views
.. ==============================================================

=======================================
Run top_r4: first routing of the top
=======================================

1 Purpose
=========

The run routes the top for the first time, on the views of the routed
lane of lane_r4, to learn its congestion and what stands between it
and GDS. It was built from an export of commit ba0b6ea, and again of
commit 2aca233 once the band's hash counter had shrunk.

2 Pin access
============

The router reaches a macro pin only on a track of the pin's layer. The
band memories have their pins on M4, 0.048 um apart, and the lanes on
M5, 0.048 um apart along their north edge, so the memories now stand on
the M4 track grid and the lanes on a 0.432 um grid, where the M5 tracks
meet the placement sites. The lane channels became 5.616 um (thirteen
such steps) in place of 6 um, and the lanes start at 1.296 um.

3 Results
=========

Both exports routed with no router violation. At commit ba0b6ea the
final report stopped before the drop analysis::

   [ERROR PSM-0021] Resistance map constains invalid values.

because the platform gives M8 and M9 no resistance. A hook before the
final report now sets them to the extraction rules' 8.4 and 8.9
milliohm a square, and the 2aca233 run reached GDS. The figures of the
two runs are listed below; timing is the slow corner on the final
extraction, in the sign-off modes.

.. table:: First routed tops

   ==============================  ===================  ===================
   Figure                          ba0b6ea              2aca233
   ==============================  ===================  ===================
   Global-route overflow, first    108,592              not kept
   Global-route overflow, last     90                   206
   Router violations               0                    0
   Setup, func/capture/mbist       not reached          -28.5 / -506.5 ps
   Setup, shift                    not reached          +644.6 ps
   Hold, every mode                not reached          +11.8 ps
   Stage reached                   final report (fail)  GDS
   ==============================  ===================  ===================

At global route the flow's own timing, which takes every mode at once,
was dominated by the scan enable::

   final | 382 | 8006 | 189 | 0 | 33 | -0.1% | -93.194 | -68895.3 | 3454 | u_registers.write_data\[9\]$_DFFE_PP_/SE

Run top_r5 takes that up.

4 Not checked
=============

No sign-off run. The macros' views are typical only.
