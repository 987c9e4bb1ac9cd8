.. ==============================================================
.. top_r16.rst
.. Row halo at the port faces, top routed
.. ==============================================================

=============================================
Run top_r16: row halo at the port faces
=============================================

1 Purpose
=========

The run adds to top_r15 a row halo of 5.4 um (20 rows) above and below
every macro of the top (``MACRO_ROWS_HALO_Y``), so that no cell stands
in the strips where the lanes' ports and the banks' pins turn. The side
halo, which sets the room in the lane channels and the banks' pin
channels, stays at 2 um. The top was built from commit 709f9c5 on the
lane of lane_r13 through GDS, at 5 threads.

2 Results
=========

The global route ended with::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1419750        223745           15.76%             0 /  0 /  0
   M4             1333717        345819           25.93%             1 /  0 /  2
   M6              756890        202152           26.71%             1 /  0 /  4
   Total          7507437       1030478           13.73%             2 /  0 /  6

and the last incremental route before detailed routing with::

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

The figures are compared with top_r11 below. Flow timing is on the
final extraction, with the tables as they stand.

.. table:: Top before and after the congestion work

   ============================  ====================  ====================
   Figure                        top_r11               top_r16
   ============================  ====================  ====================
   Overflow, first route         36 tracks             6 tracks
   Overflow into detailed route  34 tracks, 33 edges   4 tracks, 4 edges
   Router violations             0                     0
   Setup, SS, every mode         +15.5 ps              +36.6 ps
   Hold, FF, every mode          +9.3 ps               +8.8 ps
   Setup, SS, sign-off           not run               +43.2 ps
   Hold, FF, sign-off            not run               +6.8 ps
   Static drop, VDD / VSS        not run               1.68% / 1.44%
   Cells                         55,045                53,194
   Cell area                     7,884 um2             7,739 um2
   SLVT share                    8.1%                  5.7%
   Hold buffers, share of area   4.13%                 3.11%
   ============================  ====================  ====================

.. figure:: top_r16_congestion.png

   Global-route demand on M2, M4 and M6 and overflowed edges (red),
   top_r16. Compare top_r11_congestion.png.

``signoff run signoff/aggregator.toml --only slack,electrical --out
build/so-top-1`` passed 84 of 84 slack items and 25 of 25 electrical
items, with the lane timed by its views::

   setup/func/SS   0.043204 ns (at least 0), u_reset_core.reset_stages[1]$_DFF_P_/QN to u_sequencer.cfg_fraction[15]$_DFFE_PP_/D
   hold/func/FF    0.006802 ns (at least 0), s_rows_tdata[95] to u_ingress.skid_beat[63]$_DFFE_PP_/D

Because the band's lower M6 straps were thinned, the drop was judged
with ``signoff run signoff/aggregator.toml --only ir --out
build/so-top-ir``, which passed::

   drop/VDD 1.6783 % (at most 2), 11.7 mV at u_counter.g_bank[2].u_bank.u_macro (411.502, 195.408)
   drop/VSS 1.4361 % (at most 2), 10.1 mV at u_counter.g_bank[1].u_bank.u_macro (393.142, 195.408)

top_r10 had dropped 1.77% (VDD) and 1.43% (VSS). The drop figures rest
on the memories' typical views and are estimates.

``scripts/check_floorplan.py`` passed every rule on the final layout
(channels 5.62 um, 510 feed points on 64 bumps, eight chains of 10,587
to 10,597 stages), and ``scripts/check_cells.py`` passed at both levels
and over the strip (SLVT 4.0%, hold buffers 2.46% of the strip's cell
area).

3 Open
======

Four edges still overflow by one track each, so the rule of none is
not met:

* three over banks 0 and 3 (x 377.3 and 428.6 um, y 192 to 194 um),
  where only four to six M6 tracks a gcell are left between the dense
  M6 straps, crossed by the counter's wires and the scan stitch between
  the banks' write-data registers;
* one at (290.1, 159.0) um above lane 1, on the west relay's fraction
  bus and its repair buffers.

4 Not checked
=============

Only the slack, electrical and drop groups of sign-off were run on this
layout. The supply feed points were written again for the 16 bump
columns of the new strip.
