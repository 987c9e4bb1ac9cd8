.. ==============================================================
.. signoff_aggregator.rst
.. Whole sign-off runs of the top, report excerpts
.. ==============================================================

======================================
Top sign-off: whole runs, excerpts
======================================

1 Runs
======

.. table:: Whole sign-off runs of the top

   =======  =========  ===========================================  ==============================================
   Run      Commit     How                                          Verdict
   =======  =========  ===========================================  ==============================================
   top_r7   eba973c    ``signoff run signoff/aggregator.toml        FAIL: gatesim, goals; 27 passed
                       --record``, 78 minutes
   top_r8   d69d5f9    ``make signoff`` from a clean checkout,      OPEN: goals; 29 passed
                       after the lane's passing run (lane_r8)
   top_r9   68d78af    ``make signoff`` from a clean checkout on    OPEN: goals; 29 passed
                       a new machine, after lane_r9
   top_r10  7773010    ``make signoff`` from a clean checkout,      OPEN: goals; 29 passed
                       after lane_r10
   top_r22  5b65e0c    ``make signoff SIGNOFF_FLAGS=--record``      PASS: 29 passed
                       from a clean checkout, after lane_r14
   top_r30  b59c520    ``signoff run signoff/aggregator.toml        FAIL: levels; 28 passed
                       --record``, lane without a run of its own
   top_r31  01aab01    ``make signoff`` from a clean checkout,      PASS: 30 passed; with ``--release``
                       after lane_r16 (release 1.1), then           on the same build, PASS: 30 passed
                       ``--release`` on the same build
   top_r39  29b0981    ``make signoff SIGNOFF_FLAGS=--record``      FAIL: drc (8 markers of M4.W.3); 28 passed
                       from a clean checkout, after lane_r23
   top_r41  ca312ee    ``make signoff SIGNOFF_FLAGS=--record``      PASS: 29 passed
                       from a clean checkout, after lane_r28
   top_r42  313d088    ``make signoff`` from a clean checkout,      PASS: 30 passed; with ``--release``
                       after lane_r29 (release 1.2), then           on the same build, PASS: 30 passed
                       ``--release`` on the same build
   =======  =========  ===========================================  ==============================================

top_r22 is the first whole run of the per-slot counter (review row
R12) and of the 53% outline. ``make signoff`` of commit ``5b65e0c`` from
a clean checkout rebuilt both levels to GDS, byte for byte the layouts
of lane_r13 and top_r21, and took 133 minutes in all::

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aggregator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its tightest items were::

   setup/func/SS   0.049102 ns (at least 0), u_counter.store_continue[1]$_DFFE_PP_/QN to u_counter.u_readout.entry_group[9]$_DFF_P_/D
   hold/func/FF    0.008657 ns (at least 0), u_counter.g_slot[0].u_slot.previous_entry$_DFF_P_/QN to u_counter.g_bank[1].u_bank.macro_wdata[47]$_DFFE_PP_/SI
   drop/VDD        1.6949 % (at most 2), 11.9 mV at u_counter.g_bank[2].u_bank.u_macro (411.502, 195.408)
   drop/VSS        1.4797 % (at most 2), 10.4 mV at u_counter.g_bank[1].u_bank.u_macro (393.142, 195.408)
   size/cells      46754 cells (at most 48000), buffers and ties aside; 32000 planned
   mutants/all     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants/control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Its other figures: 60,386 placed cells and 8,994 um2 of cells in a die
of 172,542 um2, 231.5 mW in the merge window (TT) with each lane at the
44.55 mW of its own run, 99.1% of lines and 97.2% of branches covered,
setup +200.7 ps at TT and +259.9 ps at FF, hold +23.7 ps at SS and
+15.3 ps at TT, and no router or DRC violation (1,045,048 markers in
the rules that stock blocks break, not judged). Every order of the
orders run met its goal. The survivors were lane.sv line 402
(lane_idle), merge_unit.sv line 251 (two) and final_pass.sv line 1669,
all listed in the verification plan, section 5. ``--record`` wrote the
figures of both levels into runs/signoff.csv, so its ``record`` check
compared nothing. The project checks of the same ``make signoff``
passed: the four-state reset check, the scan shift through every chain
of both final netlists, the floorplan and cell checks and the flat
timing of the strip (runs/project_checks.rst, section 8).

Release 1.1
-----------

top_r30 judged the release 1.1 top (new counter hash, one continuing
entry a read-out cycle, the floorplan of top_r29) with ``--record``; it
is described in runs/top_r30.rst. Its lane had no run of its own in
that build, so levels failed and the power check counted the four lanes
at nothing (53.32 mW). On the build of a clean checkout of ``7674ac4``,
after the lane's plain run (lane_r15, runs/signoff_lane.rst),
``signoff run signoff/aggregator.toml --only power --record`` counted
each lane at the 44.55 mW of its own run::

   PASS  power        5 of 5 items passed, 871 s
           note: each lane counts with the 44.55 mW of its own run
   figures: power_mw=231.51

and the renewed records were committed as ``01aab01``. ``make signoff``
(no flags) from a clean checkout of ``01aab01`` rebuilt both levels to
the final DEFs of top_r30 and lane_r13 (SHA-256 ``5c34e5427698f05f...``
and ``ae8c91effe9cbd7a...``) and took 128 minutes: about 14 for both
layouts with the lane's views, 47 for the lane's run, 70 for the
top's, and 4 for the project checks. The top's run, top_r31, ended::

   PASS  drc          3 of 3 items passed, 4213 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its tightest items were::

   setup/func/SS   0.02951 ns (at least 0), u_planner.third_words[11]$_DFF_P_/QN to u_planner.lane_room_total[21]$_DFFE_PP_/D
   hold/func/FF    0.009689 ns (at least 0), u_counter.g_slot[0].u_slot.previous_position[1]$_DFF_P_/QN to u_counter.g_slot[0].u_slot.previous_position[5]$_DFF_P_/SI
   drop/VDD        1.6244 % (at most 2), 11.4 mV at u_carry.u_table.u_macro (370.843, 206.64)
   drop/VSS        1.9709 % (at most 2), 13.8 mV at u_counter.g_bank[1].u_bank.u_macro (463.666, 195.408)
   size/cells      47872 cells (at most 48000), buffers and ties aside; 32000 planned
   mutants/all     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants/control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   goals           bench_order_crossed_cycles 5380 (at most 5400)
   goals           bench_order_continuing_cycles 5346 (at most 5400)
   goals           bench_order_hash_worst_cycles 5354 (at most 5400)

With the lanes' current counted, the drop rose from 1.60% to 1.62% at
VDD and from 1.91% to 1.97% at VSS, which leaves 0.03 points of the
2.0% at counter bank 1. Its other figures: 62,056 placed cells and
9,119 um2 of cells, 231.5 mW in the merge window (TT), 99.1% of lines
and 97.2% of branches covered, no router violation, open or short in
63,478 signal nets, and 293,280 logic cells over both levels. The
survivors were those of top_r22 and lane_planner.sv line 331 (a bit of
a lane's group count inverted), which the verification plan, section
5, lists with the batch that would expose it.

``signoff run signoff/aggregator.toml --release`` on the same build
(its own ``--out``), after the lane's release run, took 86 minutes and
ended::

   PASS  drc          3 of 3 items passed, 4956 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs judged the same layout: the clean checkout of top_r8 rebuilt
both levels and gave databases byte for byte equal to those of top_r7
(the same SHA-1 for 3_place, 4_cts, 5_route and 6_final at both
levels). The ``record`` check of top_r8 found every figure equal to the
one that top_r7 wrote into runs/signoff.csv. top_r8 ended::

   SIGNOFF OPEN aggregator (not signed off): 29 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, faults

2 Figures
=========

The main figures of top_r8 are listed below.

.. table:: Top sign-off figures, top_r8

   ==============================  ==================================================
   Figure                          Value
   ==============================  ==================================================
   Synthesized cells               41,874; 41,826 buffers and ties aside (limit
                                   48,000); 287,234 with the lanes
   Placed cells                    55,546
   Cell area, utilization          7,926 um2, 74.7% with the lanes and memories
   Setup slack, every mode         +53.8 ps (SS), +190.4 ps (TT), +260.6 ps (FF)
   Hold slack, every mode          +27.0 ps (SS), +15.7 ps (TT), +9.5 ps (FF)
   Port skew at SS                 clk 13.0 ps (limit 45.5), lite_clk 2.0 ps, tck
                                   25.6 ps (limit 1,000)
   Router violations, DRC          0, 0 (1,148,315 stock markers not judged)
   LVS                             0 opens of 56,797 nets, 0 shorts
   Power, merge window             231.8 mW (TT), each lane at its own 45.3 mW
   Static drop                     1.77% VDD, 1.43% VSS (limit 2.0%)
   Coverage                        99.0% of lines, 97.1% of branches
   Mutants                         28 of 30 (93.3%), control 17 of 20 (85%);
                                   27 of 30 in top_r9, 28 of 30 in top_r10
   Gate-level runs                 22 of 22, each from three random starts and
                                   all ones
   levels                          the lane's run (lane_r8) passes on this GDS
                                   and RTL
   ==============================  ==================================================

3 Report lines
==============

The tightest items and the open goal of top_r8::

   setup/func/SS   0.053848 ns (at least 0), s_rows_tlast to u_ingress.skid_beat[62]$_DFFE_PP_/D
   hold/func/FF    0.009499 ns (at least 0), u_link0.plan_carry_count[2]$_DFF_P_/QN to u_link1.plan_carry_count[1]$_DFF_P_/SI
   drop/VDD        1.7747 % (at most 2), 12.4 mV at u_counter.g_bank[2].u_bank.u_macro (427.54, 195.408)
   drop/VSS        1.4271 % (at most 2), 9.99 mV at u_carry.u_table.u_macro (467.395, 206.256)
   gatesim         final/test=mbist passes from seed1, seed2, seed3, ones
   goals           bench_batch_cycles 5315 (at most 5400)
   goals           bench_mbist_cycles 4818 (at most 20000)
   goals           bench_order_adversarial_cycles 7295 (at most 5400)   [open, R12]

The gate-level ``test=mbist`` run on the final netlist starts MBIST
from the TAP three times, once with no fault, once with a fault in
every macro at one word and once in the lowest byte of every macro, and
checks the pass/fail bit and first failing address of all 25 records
each time::

   key-store fault: DONE seen 4818 cycles after the enable update
   fault in every macro: DONE seen 4818 cycles after the enable update
   low-byte fault in every macro: DONE seen 4818 cycles after the enable update
   BENCH PASS

4 Failures of top_r7 and what was done
======================================

``goals`` failed on a pending row with nothing under it, because the
goals of the three row orders had been lost from the configuration when
its feed points were rewritten (commit eba973c). They are back since
commit 64c10d3, and the adversarial order's 7,295 cycles against 5,400
stand open (signoff/pending, review item R12).

``gatesim`` failed all 22 runs at time 0::

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: group_match.sv:133:
   Assertion failed in aggregator_tb.dut.u_u_lane2.u_match: 'assert' failed.

At the top each lane is simulated as its RTL, while its reset is a
register of the top's netlist, which starts at random or at 1; the
lane's assertions then judged registers that no reset had set. The
bench now turns the assertions off for the power-up reset and on again
eight cycles after its release (commit 52071c2), and all 22 runs pass.

5 Project checks of top_r8
==========================

``make signoff`` then ran the project's own checks on the same build;
each passed::

   xcheck: 2005 clk edges checked, no unknown control output
   scan_shift: PASS   (lane: 4 chains of 4,674 to 4,677; top: 8 channels of 10,587 to 10,597)
   flat_timing: every mode meets setup and hold at both corners
   FLAT func slow setup_wns 48.6 hold_wns 26.0 port_setup_wns 31.3 port_hold_wns 73.5 unannotated 0 lanes 4
   FLAT func fast setup_wns 259.2 hold_wns 8.9 port_setup_wns 222.9 port_hold_wns 14.9 unannotated 0 lanes 4
   PASS  strip  344730 cells, SLVT 4.6% (at most 35%), 1956.5 of 57472.7 um2 hold buffers, 3.40% (under 8%)
   PASS  chains 8 chains of 10587 to 10597 stages, plan 8 within 5%

The whole ``make signoff`` took 59 minutes: under 5 for both layouts
from RTL to GDS with the lane's views, 21 for the lane's run, 32 for the
top's and 2 for the project checks.

6 Run top_r9
============

Commit 68d78af changed only the testbench's cases (32 carried groups
in lane 0, a 97-row group at the fraction 0xFFFF). ``make signoff``
from a clean checkout of it, on a new machine, rebuilt both levels and
ended as top_r8 did::

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN aggregator (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check of both levels found every recorded figure
unchanged, and the project checks gave the lines of section 5 again.
The mutant check draws its mutants afresh when the bench changes, and
the top's score moved from 28 to 27 of 30 (90.0%, at least 85), with
17 of 20 control mutants. Its survivors::

   survivor 4 (all): rtl/common/fp32_mul.sv:92: 'value[22:0] == 23'd0' inverted ..., in the logic of u_lane3.u_rank.u_scale.s1_inf
   survivor 25 (all): rtl/lane/lane.sv:402: u_lane3.u_final.final_busy stuck at 0 in '!final_busy', in the logic of u_lane3.lane_idle
   survivor 26 (all): rtl/top/top_mbist.sv:76: u_mbist.counter_wen[2] stuck at 1
   survivor 95 (control): rtl/lane/merge_unit.sv:251: '!pending' stuck at 1 in '!active && !pending', in the logic of u_lane1.u_final.u_merge.idle
   survivor 102 (control): rtl/lane/merge_unit.sv:251: u_lane2.u_final.u_merge.pending stuck at 0 in '!pending', ...
   survivor 106 (control): rtl/lane/final_pass.sv:1669: the case match for 'if (engine_idle) begin' inverted ..., in the logic of u_lane3.u_final.final_keys_b

The first is a gap in the cases: an interpolation across an infinity
was not made in lane 3, where the mutant sat. The others are open.

Commit 7773010 added a batch to the odd case with 16 two-row groups
that put +inf or -inf at one end of the interpolation, and the
generator asserts that both kinds reach all four lanes. With the
mutation made by hand in lane 3 alone, the bench failed on that batch::

   fail run/test=odd: BENCH FAIL: 16 errors, ... ERROR batch 4 group 0x0b07 beat 48 at cycle 3566:
   got tdata ff800000ff800000 tuser c00b07 tlast 0, expected tdata ff8000007fc00000 tuser c00b07 tlast 0

``make signoff`` from a clean checkout of that commit (lane_r10,
top_r10) then ended::

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN aggregator (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The mutant draw of top_r10 is that of top_r9, and the multiplier's
mutant is now caught: 28 of 30 (93.3%), control 17 of 20. The lane kept
28 of 30. Every recorded figure held at both levels, and the project
checks gave the lines of section 5 again. The run took 130 minutes,
with CI beside it for its first 35.

The whole run took 118 minutes, because CI ran beside it for its first
hour: 6 for both layouts, 41 for the lane's run, 58 for the top's and
the rest for the project checks.

7 Not checked
=============

The memories have typical-only views, so the slack near them and the
power and drop figures are estimates. The kit has no antenna rules and
no LVS deck; LVS traced the GDS's metal and vias to every pin, with the
macros and the lanes as black boxes.

Release run
-----------

``signoff run signoff/aggregator.toml --release`` on the same clean build of
commit ``5b65e0c`` (release 1.0), after the ``make
signoff`` above had written runs/signoff.csv, ended::

   SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``record`` check found every main figure equal to the recorded one.
