.. ==============================================================
.. top_r6.rst
.. First whole sign-off run of the top and its supply mesh
.. ==============================================================

=================================================
Run top_r6: first whole top run, mesh reworked
=================================================

1 Purpose
=========

The top of top_r5, rebuilt from a clean export of commit bdb6ea5 on the
lane of lane_r6, went through its first whole sign-off run. The run
took 74 minutes, 62 of them in the DRC deck, and ended::

   SIGNOFF FAIL aggregator (not signed off): 21 passed; failed: gatesim, equiv, rtl,
   structure, crossings, ir, levels, record; open: goals

Timing passed in every mode and corner (setup +45.4 ps, hold +11.2 ps),
as did placement, routing, DRC, LVS, clocks, electrical, power
(231.7 mW) and mutants.

2 Static drop
=============

The drop was 4.88% (VDD) and 4.79% (VSS) against the top's 2.0%::

   fail drop/VDD: 4.8829 % (at most 2), 34.2 mV at u_counter.g_bank[2].u_bank.u_macro (427.54, 195.408)

Standard cells over the whole band read about 20 mV, so the mesh under
the bumps was the main cause, with the counter banks on top. Summed over
the solver's segments, M6, M8 and M9 dissipated the most. The grid was
changed in two steps, each judged with ``signoff run --only ir`` on a
scratch build. The first widened M8 and M9 to 2 um straps, 6 um a pair
(from 1.6 um, 10 um a pair), gave the lanes dense M7 straps of their own
and the band memories wide M5 straps; the second halved the core's M5
and M6 pitch to 2.7 um. The figures are listed below.

.. table:: Static drop of the top at the workload's power

   =====================  ==========  ==========
   Grid                   VDD         VSS
   =====================  ==========  ==========
   top_r5                 4.88%       4.79%
   Mesh and macro straps  2.17%       1.79%
   M5, M6 at 2.7 um       1.77%       1.43%
   =====================  ==========  ==========

After the first step the hot spot had shrunk to the band's centre, around
the counter banks (12 to 15 mV against 1 to 4 mV elsewhere), which the
denser M5 and M6 straps cover. 2 um is the deck's widest M8 and M9 and
1 um their least spacing between wide edges. Each bump now feeds 270
points a net, where VSS had 102.

3 Configuration
===============

The other failures were the configuration's or the testbench's:

* ``structure``: 48 inputs that the interface leaves unread (address
  bits 1 and 0, reserved row bits, unread tkeep bits), now listed.
* ``crossings``: the MBIST records now leave the lanes through the lane
  links (``u_link*.bist_fail*``), and ``trst_n`` clears the TAP
  directly, which the reset scheme cannot take; both entries were
  mended.
* ``equiv`` and ``rtl``: the stitch chains the lanes' ``scan_in`` pins,
  which the RTL ties low; they are held low in the functional
  comparison, as ``scan_enable`` is.
* ``gatesim``: every run stops at time 0 on a lane assertion::

     [0] %Error: group_match.sv:133: Assertion failed in aggregator_tb.dut.u_u_lane2.u_match

  The assertion is disabled only while the lane's ``rst_n`` is not 1.
  In the top's netlist that reset comes from a flop of the reset
  synchronizer, which a two-state simulation starts at random or at 1,
  so the assertion judges an unreset lane.
* ``levels`` failed because the lane's run was older than the top's
  RTL, and ``record`` because the run was not recorded.

4 Not checked
=============

The drop figures rest on the memories' Liberty and the power added for
them, and are estimates. Flat timing on sign-off's own extraction
follows the final runs (signoff_aggregator.rst).
