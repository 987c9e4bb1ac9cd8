.. ==============================================================
.. lane_r21.rst
.. Release 1.2 lane on its new outline
.. ==============================================================

=============================================
Run lane_r21: release 1.2 lane, new outline
=============================================

1 Purpose
=========

The release 1.2 lane (recovery items A1, A2 and B1 to B8) routed at
48.0% on the release 1.1 outline (lane_r18) and at 53.0% on a first
outline of 196.56 x 136.62 um (lane_r20, 10,946 um2 of cells). That
outline gave a strip of 199.26 um, which loses the fourth row of bumps
(top_r34), so this run takes the outline of 195.264 x 137.7 um that
makes the strip 200.34 um tall.

2 Results
=========

The lane met 909 ps (+14.7 ps at SS, +7.8 ps hold at FF) at 52.9%, but
entered detailed routing with one overflowed track::

   Total          2901211        685382           23.62%             1 /  0 /  1
   violation type: Horizontal congestion
   comment: capacity:16 usage:17 congestion:1
   bbox = (30.7800, 58.7100) - (31.3500, 59.2800)

The edge lies at the mouth of the channel between the two key-store
macros of the west column. The placed picture showed writer cells
filling that channel, between the macros, whose wires leave through
the same mouth as the macros' pin wires. The lower outline had made
the channel 11 um shorter than on the release 1.1 outline.

3 What followed
===============

flow/lane/macros.tcl puts a soft placement blockage over the channel of
each column. The same lane then entered detailed routing with no
overflow (lane_r22).
