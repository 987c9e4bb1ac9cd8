.. ==============================================================
.. top_r30.rst
.. Release 1.1 top on the floorplan of top_r29
.. ==============================================================

=============================================
Run top_r30: release 1.1 top, recorded run
=============================================

1 Purpose
=========

This run builds the release 1.1 RTL (new counter hash, one continuing
entry a read-out cycle) on the floorplan of top_r29, through GDS at 5
threads on the lane of lane_r14 (final DEF SHA-256 ``ae8c91effe9cbd7a``,
the same as release 1.0's), and judges it with ``signoff run
signoff/aggregator.toml --record``, which renewed the top's rows of
runs/signoff.csv.

2 Results
=========

The global route entered detailed routing with::

   M6             1106053        265541           24.01%             1 /  0 /  1
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

at (442.3, 176.7) um, west of bank 0. Setup after the repair at global
route was +14.8 ps. Detailed routing ended with no violation. The
sign-off run ended::

   SIGNOFF FAIL aggregator (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   fail lane: no run of its own has judged this GDS

The levels check failed because this build's lane was copied from the
release 1.0 build and the lane's own sign-off was not run in it. Every
other check passed.

.. table:: Top before and after release 1.1

   ============================  ====================  ====================
   Figure                        top_r22 (1.0)         top_r30 (1.1)
   ============================  ====================  ====================
   Overflow into detailed route  7 tracks              1 track
   Setup, SS                     +49.1 ps              +29.5 ps
   Hold, FF                      +8.7 ps               +9.7 ps
   Static drop, VDD / VSS        1.69% / 1.48%         1.60% / 1.91%
   Synthesized cells             46,754                47,936
   ============================  ====================  ====================

.. figure:: top_r30_congestion.png

   Global-route demand and the overflowed gcell edge (red), top_r30.

3 Open
======

One edge still exceeds the adjusted capacity, so the rule of none is
not met. A plain ``make signoff`` from a clean checkout of the commit
that holds these records, the flat timing of the strip on this layout
and the ``--release`` runs were not run.
