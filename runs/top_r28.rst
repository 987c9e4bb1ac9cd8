.. ==============================================================
.. top_r28.rst
.. Bank row east of the ports, plain M6 pitch
.. ==============================================================

=================================================
Run top_r28: bank row east of the ports, plain M6
=================================================

1 Purpose
=========

The run keeps top_r27's bank row, just east of the row ports with
banks 1 and 2 astride the VDD bump at x 475 um, and takes the band's
extra M6 pairs out, so that M6 runs at 5.4 um over the whole band. It
is the layout of commit ``05d4657``, built through GDS at 5 threads on
the lane of lane_r13, and judged with ``signoff run
signoff/aggregator.toml --only slack,electrical,power,ir --out
build/so_floor``.

2 Results
=========

M6's global-route resource rose from 969,934 to 1,106,053. The first
route gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1675056        251662           15.02%             1 /  0 /  1
   M4             1530533        389615           25.46%             0 /  0 /  0
   M6             1106053        273151           24.70%             1 /  0 /  2
   Total          8982488       1260715           14.04%             2 /  0 /  3

and the route entered detailed routing with::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

at (446.3, 161.3) um, on the horizontal edge 20 um under bank 0, where
the read-out's join registers and the lane links' buses meet. Setup
after the repair at global route was +36.1 ps and hold +10.1 ps.
Detailed routing ended with no violation. Sign-off's groups gave::

   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  power        5 of 5 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.1647 % (at most 2), 15.2 mV at u_carry.u_table.u_macro (521.881, 206.64)
   setup/func/SS   0.051101 ns, u_planner.u_pending.level[0]$_DFFE_PP_/QN to u_planner.third_words_merge[39]$_DFF_P_/D
   hold/func/FF    0.009269 ns, u_planner.u_pending.entries[74]$_DFFE_PP_/QN to u_planner.u_pending.entries[102]$_DFFE_PP_/SI
   drop/VSS        1.9351 % (at most 2), 13.5 mV at u_counter.g_bank[2].u_bank.u_macro (482.026, 195.408)
   figures: power_mw=53.327 period_ns=0.909 setup_slack_ns=0.051101 hold_slack_ns=0.009269

The drop figures rest on the memories' typical views and are estimates,
and, as in top_r21, this run of the groups counted the lanes at 0 W.
The banks now stand by a VDD bump, but the carry table, at the row's
east end, stands 47 um from the VDD bump at x 475 um and 53 um from the
one at 575 um, and without the extra pairs its current reaches them on
half the M6. The
VSS drop rose at bank 2, which stands midway between the VSS bumps at
x 425 and 525 um. The die (172,542 um2) is unchanged.

.. table:: Top before and after the bank row's move

   ============================  ====================  ====================
   Figure                        top_r21               top_r28
   ============================  ====================  ====================
   Overflow, first route         12 tracks             3 tracks
   Overflow into detailed route  7 tracks              1 track
   Router violations             0                     0
   Setup, SS, sign-off           +49.1 ps              +51.1 ps
   Hold, FF, sign-off            +8.7 ps               +9.3 ps
   Static drop, VDD / VSS        1.68% / 1.45%         2.16% / 1.94%
   ============================  ====================  ====================

.. figure:: top_r28_congestion.png

   Global-route demand and overflowed gcell edges (red), top_r28.

3 Open
======

The route is one track short of the rule of none, and the VDD drop at
the carry table exceeds its 2.0%. top_r29 moves the carry table over
the VDD bump at x 375 um, west of the row ports.
