.. ==============================================================
.. signoff_1_2.rst
.. Recorded sign-off of the release 1.2 candidate
.. ==============================================================

=====================================================
Release 1.2 candidate: recorded sign-off, both levels
=====================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit ``29b0981``. It rebuilt both levels to GDS in 87 minutes with
the sign-off, and its layouts equal those of lane_r22 and top_r38 byte
for byte (final DEF SHA-256 ``ee5c5e909c1adc68`` at the lane and
``e4d40d57e148ff18`` at the top). The sign-off runs are named lane_r23
and top_r39. Both wrote their figures to runs/signoff.csv, which is
committed from that checkout::

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL aggregator (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Because the top failed, make stopped before the project checks. They
were run on the same build afterwards (section 3).

2 Figures
=========

The tightest items of the two runs were::

   lane  setup/func/SS   0.035371 ns, u_rank.u_scale.s1_carry[6] to u_rank.u_scale.s2_frac[6]
   lane  hold/func/FF    0.008565 ns, u_writer.g_side[0].g_group[40].pending[7] to g_group[38].pending[2]/SI
   lane  drop/VDD        0.26957 % (at most 0.4), at u_runs.u_sram.u_macro
   lane  size/cells      49591 cells (at most 63000), buffers and ties aside; 42000 planned
   lane  mutants         29 of 30 caught, 16 of 20 in control logic
   top   setup/func/SS   0.031278 ns, u_registers.toggle_seen to u_registers.status[0]
   top   hold/func/FF    0.008978 ns, u_counter.g_slot[0].u_slot.way_continue[125] to way_continue[29]/SI
   top   drop/VDD        1.2516 % (at most 2), 8.76 mV at u_counter.g_bank[0].u_bank.u_macro
   top   drop/VSS        1.7999 % (at most 2), 12.6 mV at u_counter.g_bank[2].u_bank.u_macro (472.522, 185.136)
   top   size/cells      45235 cells (at most 48000), buffers and ties aside; 32000 planned
   top   goals           logic_cells 45235 (at most 45600)
   top   mutants         29 of 30 caught, 16 of 20 in control logic

.. table:: Release 1.2 candidate against release 1.1 (lane_r16, top_r31)

   ==================================  ================  ================
   Figure                              1.1               1.2 candidate
   ==================================  ================  ================
   Lane logic cells                    61,352            49,591
   Lane placed cells                   69,696            57,469
   Lane cell area                      12,172.8 um2      10,825.0 um2
   Lane power, merge window            44.55 mW          36.24 mW
   Lane drop VDD / VSS                 0.27% / 0.27%     0.27% / 0.27%
   Top logic cells                     47,872            45,235
   Top placed cells                    62,056            60,918
   Top cell area                       9,119.3 um2       9,036.5 um2
   Strip placed cells                  340,840           290,794
   Power, merge window, with lanes     231.51 mW         193.63 mW
   Top drop VDD / VSS                  1.62% / 1.97%     1.25% / 1.80%
   Setup at SS, lane / top             +30.6 / +29.5 ps  +35.4 / +31.3 ps
   Hold at FF, lane / top              +7.5 / +9.7 ps    +8.6 / +9.0 ps
   Coverage, lines and branches, top   99.1% / 97.2%     99.1% / 97.3%
   ==================================  ================  ================

The top's VSS drop of 1.7999% meets the aim of 1.8% by 0.0001 points, at
counter bank 2, which stands over the VDD bump at x 475 um. The lane's
logic cells stay above its aim of 42,000 (specification, section 5.1).

3 Failure and project checks
============================

The top's DRC deck found 8 markers of one rule that stock blocks do not
break::

   FAIL  drc   fail rule/M4.W.3: 8 of 'M4 vertical width may not be an even integer multiple
               of its minimum width' at (493.84, 6.07) in aggregator, (493.84, 6.84) ...

The markers are vertical M4 edges of 96 nm at x 493.842 um, at y 2.184
to 7.656 um in steps of 0.768 um. That is inside lane 2, 0.444 um east
of the left edge of its run table (fakeram7_64x28 at x 90.342 um in the
lane), at the height of the macro's M4 supply stripes, which are 96 nm
tall and 0.768 um apart. The lane's supply grid for the run table
crosses those stripes with M5 straps of 0.312 um, and the strap at x
90.942 um in the lane spans 90.786 to 91.098 um: the markers lie on the
west edges of the M4 enclosures of the vias that it drops on the
stripes (read from the lane's final DEF). The deck checks
36 windows of 10 um or a fifth of the die, drawn at random, so the
lane's own run did not look there, and the four lanes, being one
layout, hold the same shapes. The run-table grid is the same as in
release 1.1, whose runs did not draw that window either.

The project checks were run on the same build after the top's run, in
the order that ``make signoff`` gives them, and all passed::

   check_floorplan.py lane        every rule passed (52.4% routed, 4 chains of 4,338 to 4,339)
   check_floorplan.py aggregator  every rule passed (channels 5.62 um, 510 feed points on 64 bumps,
                                  8 chains of 10,097 to 10,101)
   check_cells.py                 strip 290,794 cells, SLVT 6.4%, hold buffers 3.09% of cell area
   xcheck                         PASS
   scan-shift                     PASS at both levels
   flat-timing                    every mode meets setup and hold at both corners
                                  (setup +25.8 ps at SS, hold +8.6 ps at FF; strip skew 60.8 ps)

4 A grid without the markers
============================

The lane's GDS holds four via cells with M4. Run through the kit flow's
rule M4.W.3 alone (a one-rule copy of the deck outside the repository,
on the whole lane GDS in 30 s), only two are flagged:
VIA_VIA45_1_5_58_58 with an M4 enclosure of 0.312 x 0.096 um and
VIA_VIA45_1_4_58_58 with 0.266 x 0.096 um, which the run-table grid's
0.312 um straps make. The key store's 0.120 um straps make
VIA_VIA45_1_2_58_58, whose enclosure is 0.104 x 0.024 um.

With the run-table straps at 0.120 um (lane_r24, commit ``bf9b226``) the
lane's DEF held only 1x2 vias and the one-rule check found nothing. The
lane met 909 ps (+21.1 ps at SS in the flow) with no overflow. Its
sign-off from a clean checkout of ``b6f8ccf`` (lane_r25) then failed
the drop::

   SIGNOFF FAIL lane (not signed off): 27 passed; failed: ir
   fail drop/VDD: 0.46657 % (at most 0.4), 3.27 mV at u_runs.u_sram.u_macro (97.657, 4.224)
   fail drop/VSS: 0.44257 % (at most 0.4), 3.1 mV at u_runs.u_sram.u_macro (97.657, 3.84)

against 0.27% with the wide straps, because the run table draws its
current near one point and the narrow straps carry it to M6 through a
third of the metal. make stopped there, so the top was not judged. The
wide straps were put back, and the layouts and records of lane_r23 and
top_r39 stand.

5 Two more grids
================

Two grids were laid out side by side from the same netlist, and each
was judged by the one-rule check on its lane GDS and by
``signoff run signoff/lane.toml --only power,ir`` in a folder of its
own:

* lane_r26: straps of 0.120 um at a pitch of 0.384 um, which keeps the
  1x2 vias of the key store and gives back most of the metal.
* lane_r27: the straps of 0.312 um at 0.768 um, with the M4 to M5 vias
  held to two cuts (``add_pdn_connect -max_columns 2``). The floorplan
  database then holds only VIA45_1_2_58_58 between M4 and M5, with its
  M4 enclosure of 0.104 x 0.024 um. The M5 to M6 vias keep five cuts.

The table gives both against the grids of lane_r22 and lane_r24.

.. table:: Run-table grids

   ========  ======================  =============  ===============  ===========  ==========
   Run       M5 straps               M4 vias        M4.W.3 (lane)    Drop VDD     Drop VSS
   ========  ======================  =============  ===============  ===========  ==========
   lane_r22  0.312 um at 0.768 um    1x5 and 1x4    flagged          0.27%        0.27%
   lane_r24  0.120 um at 0.768 um    1x2            none             0.47%        0.44%
   lane_r26  0.120 um at 0.384 um    1x2            none             0.32%        0.32%
   lane_r27  0.312 um at 0.768 um    1x2            none             0.33%        0.32%
   ========  ======================  =============  ===============  ===========  ==========

The drops of lane_r22 and lane_r24 are those of its sign-off runs
(lane_r23, lane_r25). Both new grids meet the limit of 0.4% with
margin. lane_r27 is taken: apart from its M4 vias over the run table it
is the layout of lane_r22 (57,444 cells, 10,823.9 um2, +21.2 ps at SS
and +7.5 ps at FF in the flow), whereas lane_r26 placed and repaired
differently (57,626 cells). The kit's full rule deck, run on a
40 x 20 um clip around the run table of each GDS, flagged no M4.W.3
edge in either (592 in the clip of lane_r22). Its other markers in such
a clip lie mostly on cut cells and wires at the clip's edge, so the clip
is no substitute for the sign-off's check, which judges the grid of
lane_r27 next.

6 Recorded sign-off of ca312ee
==============================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit ``ca312ee`` in 77 minutes. Its final DEFs equal those of
lane_r27 (SHA-256 ``0ee1a229b2ee92b8``) and top_r38
(``e4d40d57e148ff18``) byte for byte, and the sign-off runs are named
lane_r28 and top_r41::

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aggregator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's drc ran on 341 of the die's 1,701 windows and found no
marker that it judges. The project checks that follow in ``make
signoff`` all passed::

   check_floorplan.py lane        every rule passed
   check_floorplan.py aggregator  every rule passed
   check_cells.py                 strip 290,794 cells, SLVT 6.4%, hold buffers 3.09% of cell area
   xcheck                         PASS (2,005 clk edges, no unknown control output)
   scan-shift                     PASS at both levels (4 lane chains, 8 top chains)
   flat-timing                    setup +25.8 ps at SS, hold +8.6 ps at FF; strip skew 60.8 ps at SS

Every figure that the runs wrote to runs/signoff.csv equals the value
committed from top_r39 and lane_r23, so the file is unchanged. Only the
lane's drop moved, because it is not a recorded figure:

.. table:: Figures of the two recorded sign-offs

   ============================  ===================  ===================
   Figure                        lane_r23, top_r39    lane_r28, top_r41
   ============================  ===================  ===================
   Lane drop VDD / VSS           0.27% / 0.27%        0.33% / 0.32%
   Top drop VDD / VSS            1.25% / 1.7999%      1.25% / 1.7999%
   Setup at SS, lane / top       +35.4 / +31.3 ps     +35.4 / +31.3 ps
   Hold at FF, lane / top        +8.6 / +9.0 ps       +8.6 / +9.0 ps
   Power, merge window, strip    193.63 mW            193.63 mW
   Top drc                       8 markers (M4.W.3)   none judged
   ============================  ===================  ===================

The deck draws its windows at random, so this run does not show by
itself that the run table's vias are clean in every lane. The one-rule
check of section 4, run on the whole lane GDS of lane_r27, which is the
GDS that all four lanes place, found no M4.W.3 edge.

7 Release 1.2
=============

Plain ``make signoff``, with no flags, ran from a clean clone of commit
``313d088``, which holds the records of section 6, in 77 minutes. It
rebuilt the same final DEFs (lane ``0ee1a229b2ee92b8``, top
``e4d40d57e148ff18``), and its sign-off runs, lane_r29 and top_r42,
compared every figure with runs/signoff.csv in their ``record`` check::

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project checks passed again with the figures of section 6 (flat
timing +25.8 ps at SS and +8.6 ps at FF, strip skew 60.8 ps). make
ended with status 0. On the same build, ``signoff run signoff/NAME.toml
--release`` then ran at each level in a folder of its own (25 minutes
for the lane, 45 for the top)::

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Commit ``313d088`` is release 1.2. Its top drc again drew 341 of 1,701
windows. The netlist MBIST run (``make mbist-netlist``) was not made on
this build.
