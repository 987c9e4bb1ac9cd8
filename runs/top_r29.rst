.. ==============================================================
.. top_r29.rst
.. Carry table over the west VDD bump
.. ==============================================================

===========================================
Run top_r29: carry table over a VDD bump
===========================================

1 Purpose
=========

top_r28 failed the VDD drop at the carry table, which stood at the bank
row's east end, 47 um from the nearest VDD bump. This run keeps
top_r28's bank row and plain M6 pitch and stands the carry table just
west of the row ports, mirrored so that its pins face them across a
10 um channel, at x 363.5 to 378.2 um over the VDD bump at x 375 um. It
is the layout of commit ``a080f69``, built through GDS at 5 threads on
the lane of lane_r13, and judged with ``signoff run
signoff/aggregator.toml --only slack,electrical,power,ir --out
build/so_carry``.

2 Results
=========

The first route gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1675075        245595           14.66%             1 /  0 /  2
   M4             1530553        382223           24.97%             1 /  0 /  5
   M6             1106053        264512           23.91%             1 /  0 /  4
   Total          8982550       1237122           13.77%             3 /  0 / 11

and the route entered detailed routing with::

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

at (460.0, 163.0) and (470.8, 170.4) um, under banks 1 and 2, on the
nets of the read-out's emitter and the overflow store's counts. Setup
after the repair at global route was +26.8 ps and hold +10.3 ps.
Detailed routing ended with no violation. Sign-off's groups gave::

   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   setup/func/SS   0.034745 ns, u_reset_core.reset_stages[1]$_DFF_P_/QN to u_sequencer.cfg_fraction[8]$_DFFE_PP_/D
   hold/func/FF    0.007897 ns, u_link3.plan_carry_count[8]$_DFF_P_/QN to u_link3.plan_carry_count[9]$_DFF_P_/SI
   drop/VDD        1.6109 % (at most 2), 11.3 mV at u_carry.u_table.u_macro (370.843, 206.64)
   drop/VSS        1.9046 % (at most 2), 13.3 mV at u_counter.g_bank[1].u_bank.u_macro (463.666, 195.408)
   figures: power_mw=53.368 period_ns=0.909 setup_slack_ns=0.034745 hold_slack_ns=0.007897

The drop figures rest on the memories' typical views and are estimates,
and this run of the groups counted the lanes at 0 W, as in top_r21. The
die (172,542 um2) is unchanged.

.. table:: Top before and after the memories' move

   ============================  ==============  ==============  ==============
   Figure                        top_r21         top_r28         top_r29
   ============================  ==============  ==============  ==============
   Overflow, first route         12 tracks       3 tracks        11 tracks
   Overflow into detailed route  7 tracks        1 track         2 tracks
   Router violations             0               0               0
   Setup, SS, sign-off           +49.1 ps        +51.1 ps        +34.7 ps
   Hold, FF, sign-off            +8.7 ps         +9.3 ps         +7.9 ps
   Static drop, VDD / VSS        1.68% / 1.45%   2.16% / 1.94%   1.61% / 1.90%
   ============================  ==============  ==============  ==============

.. figure:: top_r29_congestion.png

   Global-route demand and overflowed gcell edges (red), top_r29.

3 Open
======

Two edges still exceed the adjusted capacity by one track each, so the
rule of none is not met, and the VSS drop at bank 1 leaves 0.1% of its
limit, because banks 1 and 2 stand midway between the VSS bumps at
x 425 and 525 um. Only the four groups above were run: the whole
sign-off (drc, lvs, routing, the testbench on the netlist and the
rest) and the project's own checks were not. Commit ``2596fd9`` keeps
release 1.0's floorplan on the branch until they are.
