.. ==============================================================
.. project_checks.rst
.. Project checks of the routed levels on good and bad inputs
.. ==============================================================

============================================
Project checks on the routed levels
============================================

1 Checks
========

``make signoff`` runs the project's own checks for the targets that the
sign-off command does not measure. Each is listed below with the
targets it holds.

.. table:: Project checks

   ================================  ===============================================
   Check                             Targets
   ================================  ===============================================
   ``tools/flat_timing.sh``          setup and hold of the whole strip, every mode,
                                     SS and FF, on both levels' final netlists and
                                     extracted parasitics
   ``scripts/check_cells.py``        SLVT at most 35% of cells, hold buffers under
                                     8% of cell area, per level and for the strip
   ``scripts/check_floorplan.py``    lane utilization, channels, scan chain balance
                                     within 5%, supply feed points on the 50 um
                                     bump checkerboard
   ================================  ===============================================

2 Flat timing
=============

``scripts/flat_timing.tcl`` links the top's netlist with the lane's and
reads the lane's parasitics once for each copy (``read_spef -path``),
with the top's constraints of each mode. The port budgets count from
the mean clock arrival at the registers, which in the flat netlist takes
in the lanes' 75,000 flops, clocked about 200 ps after the band's. On
the layouts of top_r5 the port paths then read -15.7 ps at SS, where the
top's own sign-off, which counts the band's registers only, reads them
met::

   Startpoint: m_results_tready (input port clocked by clk)
   Endpoint: u_egress.u_queue.read_pointer$_DFFE_PP_
                  472.3  472.3   clock network delay (propagated)
                  364.0  836.3 ^ input external delay

The script therefore groups paths from and to the ports apart, prints
their slack, and judges the paths between registers, which are what
the hierarchical sign-off cannot see. It was run on the lane of lane_r5
and the top of top_r5::

   FLAT func slow setup_wns 4.0 setup_tns 0.0 hold_wns 17.2 hold_tns 0.0 port_setup_wns -15.7 port_hold_wns 62.4 unannotated 0 lanes 4
   FLAT func fast setup_wns 232.3 setup_tns 0.0 hold_wns 8.0 hold_tns 0.0 port_setup_wns 230.3 port_hold_wns 27.3 unannotated 0 lanes 4
   flat_timing: every mode meets setup and hold at both corners

As a bad input, the lane's netlist was given the parasitics of the older
lane of lane_r4, whose nets differ::

   FLAT func slow setup_wns -1760.6 setup_tns -712118.6 hold_wns -34.6 hold_tns -308.4 ... unannotated 82176 lanes 4
   flat_timing: FAIL

3 Cell mix
==========

On the same layouts ``check_cells.py`` passed::

   PASS  lane          70703 cells, SLVT 3.8% (at most 35%), 3933 hold buffers in 305.9 of 12226.6 um2, 2.50% (under 8%)
   PASS  aggregator    60234 cells, SLVT 8.1% (at most 35%), 4101 hold buffers in 342.8 of 8631.6 um2, 3.97% (under 8%)
   PASS  strip        343046 cells, SLVT 4.6% (at most 35%), 19833 hold buffers in 1566.3 of 57538.2 um2, 2.72% (under 8%)

It failed on a lane DEF with every RVT cell turned SLVT (91.9%), and on
a top DEF with every buffer named as a hold buffer (14.66%).

4 Floorplan and scan
====================

``check_floorplan.py`` passed every rule on both final DEFs (lane
utilization 50.4%, channels 5.62 um, chains of 4,655 to 4,658 in the
lane and 10,661 to 10,666 at the top, 306 feed points on 68 bumps). It
failed on a top chain file with 600 flops taken out of chain 3 (10,063
against 10,666) and on a configuration with one VDD feed point moved
3 um off its strap.

5 Final layouts
===============

On the layouts of the passing lane run and the top's final run (commit
eba973c), with both sign-off runs' netlists and parasitics, every check
passed. The flat run now also meets at the ports, since the top's tree
was rebuilt on the reworked grid::

   FLAT func slow setup_wns 48.6 setup_tns 0.0 hold_wns 26.0 hold_tns 0.0 port_setup_wns 31.3 port_hold_wns 73.5 unannotated 0 lanes 4
   FLAT func fast setup_wns 259.2 setup_tns 0.0 hold_wns 8.9 hold_tns 0.0 port_setup_wns 222.9 port_hold_wns 14.9 unannotated 0 lanes 4
   flat_timing: every mode meets setup and hold at both corners

   PASS  lane          72296 cells, SLVT 4.2% (at most 35%), 5416 hold buffers in 412.3 of 12386.8 um2, 3.33% (under 8%)
   PASS  aggregator    55546 cells, SLVT 7.1% (at most 35%), 3498 hold buffers in 307.5 of 7925.6 um2, 3.88% (under 8%)
   PASS  strip        344730 cells, SLVT 4.6% (at most 35%), 25162 hold buffers in 1956.5 of 57472.7 um2, 3.40% (under 8%)

``check_floorplan.py`` passed every rule: lane utilization 51.0%,
channels 5.62 um, chains of 4,674 to 4,677 and 10,587 to 10,597, and
540 feed points on 68 bumps.

6 Clock insertion delay
=======================

The flat check now also prints the insertion delay of clk at the band's
flops and at each lane's, the offset of each lane from the band and the
strip's skew, in every mode at SS and FF, and fails a session that
gives none of them. An earlier note (section 2) put the lanes about
200 ps after the band on the layouts of top_r5. The check did not print
insertion delays then, and the current layouts do not show it.

It was run with commit 10b0471 on the netlists and sign-off extraction
of lane_r10 and top_r10. Slack was as in section 5, and every mode gave
the same insertion delays::

   LATENCY func slow band     flops   9792 min  425.7 mean  438.8 max  464.7 offset   +0.0 clk_pin      -
   LATENCY func slow u_lane0  flops  18705 min  463.4 mean  471.9 max  483.0 offset  +33.1 clk_pin  227.2
   LATENCY func slow u_lane2  flops  18705 min  439.0 mean  447.5 max  458.6 offset   +8.7 clk_pin  201.9
   SKEW func slow strip 57.3 lane_offset_min +8.7 lane_offset_max +33.1
   SKEW func fast strip 47.0 lane_offset_min +7.7 lane_offset_max +28.9
   flat_timing: every mode meets setup and hold at both corners

The same layouts were rebuilt from that commit with the flow, whose
netlists matched those of lane_r10 and top_r10 bit for bit, and timed on
the flow's own extraction. The offsets read within 4 ps of those above
(+10.8 to +29.9 ps at SS, +9.1 to +26.6 ps at FF).

As a bad input, the lane's netlist was given with its clock root buffer
tied to 0, so that no lane flop is clocked. Every slack line still
passed, since the lanes' paths were then untimed, and the new section
failed the run, with the script's error that u_lane0 has no clk flops::

   flat_timing: func slow gave no insertion delay of the band and four lanes (log .../func_slow.rpt)
   flat_timing: FAIL

The figures are summarized in the specification, section 3.1.

7 Not checked
=============

The first flat run above read the top's parasitics from the flow's own
extraction; the final one reads sign-off's. Flat timing takes the lane's
extraction for every copy, so it leaves out any difference that the
copies' surroundings at the top make to their wires.

8 Clean sign-off of the per-slot counter
========================================

The project checks of ``make signoff`` of commit ``5b65e0c`` (lane_r14,
top_r22) all passed. The four-state check saw no unknown control output
in 2,005 clk edges. The scan shift flushed every chain of both final
netlists with no wrong bit: the lane's chains hold 4,674 to 4,677 flops,
the top's eight channels 10,772 to 10,777 (the top has 11,382 scan flops
of its own and 261 plain flops, which are the specification's
exceptions). The floorplan check read the routed lane at 52.2% of its
core, the channels at 5.62 um, the row pins from 388.2 to 431.1 um
around the die's centre at 409.6 um and 510 feed points on 64 bumps.
The cell check gave::

   PASS  lane          69696 cells, SLVT 3.6% (at most 35%), 3627 hold buffers in 287.3 of 12172.8 um2, 2.36% (under 8%)
   PASS  aggregator    60386 cells, SLVT 7.8% (at most 35%), 3373 hold buffers in 299.5 of 8994.3 um2, 3.33% (under 8%)
   PASS  strip        339170 cells, SLVT 4.4% (at most 35%), 17881 hold buffers in 1448.8 of 57685.6 um2, 2.51% (under 8%)

and the flat timing of the strip::

   FLAT func slow setup_wns 29.8 setup_tns 0.0 hold_wns 23.7 hold_tns 0.0 port_setup_wns 48.0 port_hold_wns 48.0 unannotated 0 lanes 4
   FLAT func fast setup_wns 257.8 setup_tns 0.0 hold_wns 7.5 hold_tns 0.0 port_setup_wns 237.5 port_hold_wns 20.3 unannotated 0 lanes 4
   SKEW func slow strip 53.8 lane_offset_min -4.6 lane_offset_max +25.7
   SKEW func fast strip 45.9 lane_offset_min -0.6 lane_offset_max +24.1
   flat_timing: every mode meets setup and hold at both corners

The shift, capture and mbist modes gave the same or larger slack. The
insertion delays of each lane are in the specification, section 3.1.

9 Clean sign-off of release 1.1
===============================

The project checks of ``make signoff`` of commit ``01aab01`` from a
clean checkout (lane_r16, top_r31, on the layouts of lane_r13 and
top_r30) all passed, and the make ended with status 0. The four-state
check saw no unknown control output in 2,005 clk edges. The scan shift
flushed every chain of both final netlists with no wrong bit: the
lane's chains hold 4,674 to 4,677 flops, the top's eight channels
10,771 to 10,777 (the top has 11,381 scan flops of its own and 261
plain flops). The floorplan check read the routed lane at 52.2% of its
core and the top at 75.5%, the channels at 5.62 um, the row pins from
388.2 to 431.1 um around the die's centre at 409.6 um and 510 feed
points on 64 bumps. The cell check gave::

   PASS  lane          69696 cells, SLVT 3.6% (at most 35%), 3627 hold buffers in 287.3 of 12172.8 um2, 2.36% (under 8%)
   PASS  aggregator    62056 cells, SLVT 7.4% (at most 35%), 4083 hold buffers in 351.4 of 9119.3 um2, 3.85% (under 8%)
   PASS  strip        340840 cells, SLVT 4.3% (at most 35%), 18591 hold buffers in 1500.7 of 57810.5 um2, 2.60% (under 8%)

and the flat timing of the strip::

   FLAT func slow setup_wns 29.5 setup_tns 0.0 hold_wns 27.0 hold_tns 0.0 port_setup_wns 8.8 port_hold_wns 62.3 unannotated 0 lanes 4
   FLAT func fast setup_wns 261.4 setup_tns 0.0 hold_wns 7.5 hold_tns 0.0 port_setup_wns 251.0 port_hold_wns 19.1 unannotated 0 lanes 4
   SKEW func slow strip 57.2 lane_offset_min -11.6 lane_offset_max +22.0
   SKEW func fast strip 48.1 lane_offset_min -3.0 lane_offset_max +27.4
   flat_timing: every mode meets setup and hold at both corners

The other modes gave the same or larger slack. The port paths' setup
slack at SS fell from +48.0 ps in release 1.0 to +8.8 ps; the flat
check prints it apart and does not judge it, since the top's own
sign-off judges the ports against their budgets (section 2). The
insertion delays of each lane are in the specification, section 3.1.
