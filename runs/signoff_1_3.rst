.. ==============================================================
.. signoff_1_3.rst
.. Repairs of release 1.3: runs and sign-off
.. ==============================================================

=====================================
Release 1.3: repairs, runs, sign-off
=====================================

1 Repairs
=========

Release 1.3 mends five defects of release 1.2 (commit ``c283dcc``) and
corrects the datasheets where they did not match the design. Each
repair has a test that failed on ``c283dcc`` and passes on the repaired
RTL (verification plan, section 7).

.. table:: Repairs of release 1.3

   ==========================  ====================================================  ======================
   Defect                      Repair                                                Level
   ==========================  ====================================================  ======================
   DONE of an earlier MBIST    DONE falls when a request reaches the core; DONE and  top (top_mbist,
   run, records cleared under  RUNNING cross to tck as one code; rst_n clears the    jtag_tap, sequencer)
   DONE                        TAP's status synchronizers before the core's reset
                               clears the records
   no MBIST grant under        the row port closes at the first batch boundary       top (sequencer,
   back-to-back batches,       after a request, and never at an edge that takes a    row_ingress)
   tready low in pass one      first pass-one beat
   plan phase of 214 to 226    buckets are read one a cycle into a queue of three    top (counter_readout)
   cycles for split buckets    joined buckets, with no prediction and no squash
   PERCENTILE_CONT overflow    keys of opposite sign with one at 2^127 or more are   lane (rank_select)
   for keys of opposite sign   halved and the result doubled
   one unconstrained endpoint  the placed checks match the singular message too      flow
   passed the placed checks
   ==========================  ====================================================  ======================

The capacity of the counter is not mended (section 6).

2 Placed check
==============

On the lane's placement of ``c283dcc``, with lane_idle taken out of the
SDC's output list, check_setup printed::

   Warning: There is 1 unconstrained endpoint.
     lane_idle

and the target placed-checks printed ``placed checks passed`` in every
mode. With the pattern ``unconstrained endpoint`` the same layout and
SDC give ``placed checks failed in mode func`` and make exits with 2,
while the unchanged SDC passes in every mode.

3 Layout runs
=============

Both levels were laid out again from the repaired RTL. The lane's RTL
changed only in rank select. The runs below decided the flow changes
of this release. Figures are those of ``signoff run --only`` on each
layout.

.. table:: Layout runs of release 1.3

   ========  ==================================================  ===========  ==========  =====================================
   Run       Change                                              Setup, SS    Hold, FF    Result
   ========  ==================================================  ===========  ==========  =====================================
   lane_r30  repaired rank select                                +72.5 ps     +8.1 ps     slack and electrical pass
   top_r43   repaired top RTL, lane_r30's views                  -7.5 ps      +8.9 ps     3 endpoints miss; port_buffers fails
                                                                                          on m_results_tready
   top_r44   port buffers held through repair, setup margin      -18.5 ps     +7.1 ps     15 endpoints miss, all behind the
             25 ps                                                                        read-out's held-bucket clock gates
   lane_r31  port buffers held through repair                    +38.8 ps     +8.5 ps     slack and electrical pass
   top_r45   held-bucket registers without clock gates,          +50.1 ps     +9.9 ps     slack passes; port_buffers fails on
             lane_r31's views                                                             m_results_tready again
   top_r46   a held buffer on every input port net after         +36.7 ps     +8.3 ps     slack and electrical pass
             global placement
   ========  ==================================================  ===========  ==========  =====================================

top_r43 failed two checks. The post-tree repair had removed the port
buffer of m_results_tready, whose path became critical with the new
read-out, and sign-off requires a buffer between every port and the
logic. Three endpoints missed setup by up to 7.5 ps, all on the
emitter's paths of the read-out, two of them into the enables of clock
gates::

   fail setup/func/SS: -0.007451 ns (at least 0), u_counter.u_readout.quad[0]$_DFFE_PP_/QN to clockgate$_334/ENA; 3 of 27341 endpoints miss

The flow now marks the buffers on port nets do-not-touch before the
post-tree repair (flow/common/post_cts.tcl), and the top repairs to a
setup margin of 25 ps. In top_r44 the port buffers stayed and
electrical passed, but the repair stopped at -36 ps against its margin
at global route, all on clock gates whose registers are the read-out's
held bucket (u_counter.u_readout.held_way, held_open and
held_entry_continue)::

   fail setup/func/SS: -0.01847 ns (at least 0), u_counter.store_valid[8]$_DFFE_PP_/QN to clockgate$_336/ENA; 15 of 27341 endpoints miss

A clock gate takes its enable against its own clock, which the tree
gives about 110 ps before the registers' clock, with a setup time of
116 ps at SS. The emitter decides whether the held bucket loads late in
the cycle, through the overflow store's quad multiplexer and the count
of its valid entries. Synthesis now leaves these registers with an
enable multiplexer (UNGATED_REGISTERS in flow/aggregator/config.mk), so
that the decision is taken at their D pins against the registers' own
clock.

In top_r45 every setup item passed, with 50 ps to spare, but
port_buffers failed on m_results_tready again. The buffer had gone
before the tree was built: timing-driven global placement had taken out
the buffers that buffer_ports put on 49 of the top's 163 buffered input
nets, and in top_r44 the repair had happened to add one back on that
net. The top's hook after global placement (flow/aggregator/
post_global_place.tcl) now runs the scan stitch and then gives every
input port whose net reaches anything but one buffer a new buffer
(BUFx3_ASAP7_75t_SL, flow/common/port_buffers.tcl), 49 in top_r46, and
holds every buffer on a port net.

.. table:: Final DEFs of the layout runs (SHA-256, first 16 digits)

   ========  ====================  ========  ====================
   Run       SHA-256               Run       SHA-256
   ========  ====================  ========  ====================
   lane_r30  ``b2942149fc6dc768``  top_r43   ``a3a1dcc756e9745e``
   lane_r31  ``5c9b78a1c1441825``  top_r44   ``cba3633d33a194f7``
   --        --                    top_r45   ``2ab825f237f73776``
   --        --                    top_r46   ``a990fca5a5091a05``
   ========  ====================  ========  ====================

4 Recorded sign-off
===================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit ``e7c1260``. It rebuilt both levels to GDS and ran the sign-off
and the project checks in 74 minutes, beside the CI of the same commit,
which passed in 986 s. Its final DEFs equal those of lane_r31 and
top_r46 byte for byte. The sign-off runs are named lane_r32 and
top_r47, and runs/signoff.csv is committed from that checkout::

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aggregator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tightest items were::

   lane  setup/func/SS   0.038759 ns, u_rank.tag_delay[6][1] to u_rank.u_adder.s1_shift[2]
   lane  hold/func/FF    0.00852 ns, u_store.side_wdata[89] to u_store.g_macro[2].u_sram.u_macro/wd_in[25]
   lane  drop/VDD        0.32557 % (at most 0.4), at u_runs.u_sram.u_macro
   lane  size/cells      49642 cells (at most 63000), buffers and ties aside; 42000 planned
   lane  mutants         29 of 30 caught, 16 of 20 in control logic
   top   setup/func/SS   0.036693 ns, u_counter.store_settled[10] to u_counter.u_readout.entry_group[32]
   top   hold/func/FF    0.008273 ns, u_link3.plan_count0[2] to u_counter.store_count1[516]/SI
   top   drop/VSS        1.7964 % (at most 2), 12.6 mV at u_counter.g_bank[2].u_bank.u_macro
   top   size/cells      46401 cells (at most 48000), buffers and ties aside; 32000 planned
   top   goals           logic_cells 46401 (at most 46800), ir_drop_pct 1.7964 (at most 1.8)
   top   mutants         29 of 30 caught, 16 of 20 in control logic

The project checks passed: the floorplan rules of both levels, the cell
mix (SLVT 6.5% and hold buffers 3.10% of the strip's cell area), the
four-state reset check, the scan shift through the 4 lane chains and
the 8 top channels with no wrong bit, and flat timing of the strip::

   FLAT func slow setup_wns 36.4 setup_tns 0.0 hold_wns 14.6 hold_tns 0.0 port_setup_wns 96.5 port_hold_wns 69.4 unannotated 0 lanes 4
   FLAT func fast setup_wns 275.0 setup_tns 0.0 hold_wns 8.3 hold_tns 0.0 port_setup_wns 261.7 port_hold_wns 12.3 unannotated 0 lanes 4
   SKEW func slow strip 66.8 lane_offset_min +0.5 lane_offset_max +36.6
   SKEW func fast strip 58.1 lane_offset_min +1.3 lane_offset_max +36.0

The lane's new surviving mutant, the reset value of rank select's
``entry_halved``, is argued in the verification plan, section 5.2. The
lane's global route left 4 tracks over the adjusted capacity on 4 gcell
edges and the top's 1 on 1, all with free tracks, and detailed routing
of both levels is clean.

5 Release run
=============

Plain ``make signoff`` ran from a clean clone of commit ``8eb2eff``,
which holds runs/signoff.csv of section 4. It rebuilt both levels in
71 minutes with the same final DEFs (``5c9b78a1c1441825`` at the lane,
``a990fca5a5091a05`` at the top), compared every recorded figure, and
every project check passed with the figures of section 4. The runs are
named lane_r33 and top_r48::

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make mbist-netlist`` was started on the build of section 4 and had
not ended when this record was written; the MBIST runs passed on both
levels' final netlists in the sign-off's gatesim check.

6 Open
======

The counter still loses the rows of a group that finds no way and no
overflow entry, which the requirements do not allow for a batch of up
to 256 groups. The run bucket_capacity shows it and is kept out of the
sign-off bench (verification plan, section 7). A store that holds every
such set at two rows a cycle needs about 250 entries searched by ID in
both slots, far more than the 1,600 logic cells that the top has left
under its locked bar of 48,000, and a store that stalls pass one breaks
the interface's rule that tready is high in every cycle of pass one.
