.. ==============================================================
.. top_r21.rst
.. Band straps kept, route reserve and port pitch
.. ==============================================================

===================================================
Run top_r21: band straps kept, reserve, port pitch
===================================================

1 Purpose
=========

top_r20 met the route but not the drop. This run keeps the band's extra
M6 pairs of top_r16 and takes the two changes of top_r19 and top_r20
that cost no metal: the global route's reserve of a tenth and the row
ports on every sixth M5 track. It is the layout of commit ``11386d9``,
built through GDS at 5 threads on the lane of lane_r13, and the one
that the clean ``make signoff`` of commit ``5b65e0c`` rebuilt: both
final DEFs have the SHA-256 ``58965dc6edf62110...`` at the top and
``ae8c91effe9cbd7a...`` at the lane.

2 Results
=========

The global route entered detailed routing with::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1674661        261120           15.59%             1 /  0 /  8
   M4             1530851        396226           25.88%             1 /  0 /  2
   M6              969934        237290           24.46%             1 /  0 /  2
   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.

Detailed routing ended with no violation. ``signoff run
signoff/aggregator.toml --only slack,electrical,power,ir --out
build/so_s`` gave::

   PASS  power        5 of 5 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   setup/func/SS   0.049102 ns (at least 0), u_counter.store_continue[1]$_DFFE_PP_/QN to u_counter.u_readout.entry_group[9]$_DFF_P_/D
   hold/func/FF    0.008657 ns (at least 0), u_counter.g_slot[0].u_slot.previous_entry$_DFF_P_/QN to u_counter.g_bank[1].u_bank.macro_wdata[47]$_DFFE_PP_/SI
   drop/VDD 1.6777 % (at most 2), 11.7 mV at u_counter.g_bank[2].u_bank.u_macro (411.502, 195.408)
   drop/VSS 1.4464 % (at most 2), 10.1 mV at u_counter.g_bank[1].u_bank.u_macro (393.142, 195.408)

The drop figures rest on the memories' typical views and are estimates.
This run of the groups alone counted the four lanes at 0 W (the lanes'
power comes from their own whole run, which it did not read), so the
drop and the 53.3 mW are those of the band and its memories. The
whole run of the top judges the drop with the lanes drawing.

.. table:: Top before and after the per-slot counter's layout work

   ============================  ====================  ====================
   Figure                        top_r17               top_r21
   ============================  ====================  ====================
   Overflow, first route         2,046 tracks          12 tracks
   Overflow into detailed route  1,644 tracks          7 tracks
   Router violations             0                     0
   Setup, SS, sign-off           not run               +49.1 ps
   Hold, FF, sign-off            not run               +8.7 ps
   Static drop, VDD / VSS        not run               1.68% / 1.45%
   ============================  ====================  ====================

.. figure:: top_r21_congestion.png

   Global-route demand and overflowed gcell edges (red), top_r21.

3 Open
======

Seven edges still exceed the adjusted capacity by one track each, so
the rule of none is not met. Five are over or beside bank 0 and at the
north edge above banks 0 and 1 (x 370 to 397 um), where M6 is the only
horizontal layer over the banks and the extra pairs take a seventh of
it, and two lie under banks 0 and 2 (y 161 to 164 um). The builds of
top_r20 show that the layers which relieve them are the ones that the
drop at banks 1 and 2 needs. A floorplan that gives the band's centre
another bump row, or a counter whose read-out reads one pair at a time,
would be the next step.
