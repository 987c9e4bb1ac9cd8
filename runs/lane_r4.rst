.. ==============================================================
.. lane_r4.rst
.. First routing of the lane
.. ==============================================================

================================
Run lane_r4: first lane routing
================================

1 Purpose
=========

The run takes the lane of lane_r3 on through global and detailed
routing, fill and the final report, with repair of setup and hold after
global routing at both corners (``CORNERS = slow fast``). It was built
from an export of commit 5edc8b5.

2 Failed attempt
================

Global routing stopped before its first pass, because the router found
no access point on any macro pin::

   [ERROR DRT-0073] No access point for u_store.g_macro\[0\].u_sram.u_macro/rd_out[0]
   (fakeram_256x64). 621 pins have none ... 621 pins of blocks lie on no track
   of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

Every pin of the five macros is on M4, 0.048 um apart, and M4's tracks
lie every 0.048 um from the die's edge. ``flow/lane/macros.tcl`` put
the macros on the row grid at y = 1.080 um, which is 22.5 track pitches,
so every pin sat half a pitch off its track. The macros now stand on
the M4 track grid (1.104 um at the south edge); nothing else moved, and
the floorplan checks still pass.

3 Results
=========

The lane then routed without a violation in under two minutes of the
router. Sign-off's timing group was run on it (``--only timing``).
The routed figures are listed below.

.. table:: Routed lane at 909 ps

   ============================  ============================
   Figure                        Value
   ============================  ============================
   Global-route overflow         0 (5,000 tracks on the first pass)
   Router violations             0
   Antenna violations            0 (the kit has no rules)
   Setup, func/capture/mbist SS  +25.3 ps
   Setup, shift SS               +9,116.3 ps
   Hold, every mode, SS          +27.2 ps
   Hold, every mode, FF          +8.7 ps
   Cells                         70,305 (4.6% SLVT)
   Utilization                   51% with macros
   ============================  ============================

Sign-off's slack, electrical and corners checks passed; parasitics
failed on four nets::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 4 of 71538 loaded nets have no or partial parasitics (unrouted
         or open?): scan_port_scan_out_0, ... scan_port_scan_out_3

The scan stitch named each scan output's port buffer and the buffer's
output net alike, so the netlist wrote the net as an assign to the port
and the extracted net no longer met the port. ``scan_stitch.tcl`` now
names that net after its port, as the flow's own port buffers do; run
lane_r5 shows all nets annotated.

4 Not checked
=============

Only the timing group of sign-off was run. The run's RTL was replaced
by commit 7dafa61 before a whole run, so its figures serve as the first
routed reading only.
