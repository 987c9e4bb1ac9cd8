.. ==============================================================
.. signoff_lane.rst
.. Whole sign-off run of the lane, report excerpts
.. ==============================================================

====================================
Lane sign-off: whole run, excerpts
====================================

1 Run
=====

The lane was built from a clean export of commit eba973c with
``make -f flow/level.mk LEVEL=lane synth finish final-def gds views``
and signed off with ``signoff run signoff/lane.toml --record``. The run
took 36 minutes and ended::

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in runs/signoff.csv. The layout is the one of lane_r6;
only the testbench changed since (faults in every macro's model, found
by name in netlists too). This run is lane_r7 in runs/runs.csv.

``make signoff`` from a clean checkout of commit d69d5f9 rebuilt the
lane byte for byte (the same SHA-1 for 3_place, 4_cts, 5_route and
6_final) and signed it off again in 21 minutes, as lane_r8, with the
bench that holds assertions off during the power-up reset::

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its ``record`` check found every figure equal to the recorded one, so
the figures below hold for both runs; lane_r8 caught the same 26 of 30
mutants and 17 of 20 control mutants.

``make signoff`` from a clean checkout of commit 68d78af, on a new
machine, rebuilt the lane again and signed it off in 41 minutes, as
lane_r9::

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Only the testbench's cases had changed: the carry case holds 32 carried
groups in lane 0, and the odd case a group of 97 rows at the fraction
0xFFFF. The ``record`` check found every recorded figure unchanged,
and the mutant score rose to 28 of 30 (93.3%), with 17 of 20 control
mutants. lane_r10, from a clean checkout of commit 7773010, whose odd
case also interpolates across an infinity in every lane, passed the
same way with the same score and survivors. The survivors of lane_r9
are listed below, with what was
found when each was read against the code.

.. table:: Surviving mutants of lane_r9

   ==============================  ==============================================
   Mutant                          Why no port sees it
   ==============================  ==============================================
   sram_256x64.sv:28, the          the macro reads every cycle; read data is
   functional request stuck at 1   taken only in the cycle after a request, so
                                   only power changes
   final_pass.sv:1585, a constant  not known: the report does not tell which
   bit in the run count's logic    constant of the run count it inverts, and no
                                   case catches it; open
   group_match.sv:78, the reset    an entry's group is not cleared by reset,
   term of an entry's clock-gate   but it is compared only while the entry is
   enable (three control mutants)  valid, which needs a load first
   ==============================  ==============================================

1.1 Run on the 53% outline
--------------------------

``make signoff`` from a clean checkout of commit ``5b65e0c``, with
``SIGNOFF_FLAGS=--record``, rebuilt the lane on the outline of 200.016 x
147.960 um and signed it off in 40 minutes, as lane_r14::

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its final DEF is byte for byte the one of lane_r13 (SHA-256
``ae8c91effe9cbd7a...``), and ``--record`` wrote its 28 main figures into
runs/signoff.csv. Its tightest items were::

   setup/func/SS   0.030582 ns (at least 0), u_rank.tag_delay[6][1]$_SDFF_PP0_/QN to u_rank.u_adder.s1_shift[3]$_SDFF_PP0_/D
   hold/func/FF    0.007492 ns (at least 0), u_writer.g_side[1].g_group[45].pending[14]$_SDFF_PP0_/QN to u_writer.g_side[1].g_group[61].pending[9]$_SDFF_PP0_/SI
   drop/VDD        0.26957 % (at most 0.4), 1.89 mV at u_runs.u_sram.u_macro (100.033, 4.224)
   drop/VSS        0.26686 % (at most 0.4), 1.87 mV at u_runs.u_sram.u_macro (100.033, 3.84)
   mutants/all     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   mutants/control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

Its figures: 61,352 logic cells (limit 63,000), 69,696 placed cells,
12,173 um2 of cells and 2,897 um2 of macros at 52.5% utilization,
44.5 mW in the merge window (TT), 99.6% of lines and 99.2% of branches
covered, and no router or DRC violation (40,034 markers in the 11 rules
that stock blocks break). The survivors were the 256x64 wrapper's
request held at 1 and three reset terms of group_match line 78, which
the verification plan lists as weaknesses (section 5.2). The tables
below are those of lane_r8 to lane_r10 on the earlier outline.

1.2 Release 1.1
---------------

Release 1.1 changes the top only, and the lane's layout stays that of
lane_r13 byte for byte. The lane is tested where it stands, by the
top's bench, so its bench figures and its power follow the top's RTL.

``make signoff`` (no flags) from a clean checkout of commit ``7674ac4``
rebuilt both levels (the lane's final DEF again ``ae8c91effe9cbd7a...``,
the top's ``5c34e5427698f05f...``, the one of top_r30) and judged the
lane in 54 minutes, as lane_r15::

   FAIL  record       27 of 30 items passed, 0 s
           fail listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_order_carried_first_cycles, bench_order_carried_next_cycles, bench_order_continuing_cycles, bench_order_continuing_next_cycles, bench_order_hash_worst_cycles
           fail bench_levels_batch_cycles: 1813, recorded as 1929 (within 38.6)
           fail bench_plan_cycles: 148, recorded as 142 (within 2.84)
   SIGNOFF FAIL lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The lane's rows of runs/signoff.csv still held release 1.0's bench
figures: the five new orders of the top's bench were missing, and the
1.1 read-out moved the plan phase from 142 to 148 cycles and the levels
batch from 1,929 to 1,813. Every other check passed, with the figures
of lane_r14 (setup +30.6 ps, hold +7.5 ps, drop 0.27% VDD and 0.27%
VSS, 61,352 cells, 29 of 30 and 17 of 20 mutants caught, 99.6% of lines
and 99.2% of branches covered, 44.55 mW). ``signoff run
signoff/lane.toml --only bench --record`` on that build renewed the
lane's 20 bench figures, and they were committed in ``01aab01``.

``make signoff`` (no flags) from a clean checkout of commit ``01aab01``,
release 1.1, rebuilt both levels to the same final DEFs and signed the
lane off in 47 minutes, as lane_r16::

   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its tightest items were those of lane_r14::

   setup/func/SS   0.030582 ns (at least 0), u_rank.tag_delay[6][1]$_SDFF_PP0_/QN to u_rank.u_adder.s1_shift[3]$_SDFF_PP0_/D
   hold/func/FF    0.007492 ns (at least 0), u_writer.g_side[1].g_group[45].pending[14]$_SDFF_PP0_/QN to u_writer.g_side[1].g_group[61].pending[9]$_SDFF_PP0_/SI
   drop/VDD        0.26957 % (at most 0.4), 1.89 mV at u_runs.u_sram.u_macro (100.033, 4.224)
   drop/VSS        0.26686 % (at most 0.4), 1.87 mV at u_runs.u_sram.u_macro (100.033, 3.84)
   mutants/all     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   mutants/control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   size/cells      61352 cells (at most 63000), buffers and ties aside; 42000 planned

with 44.55 mW in the merge window (TT), 99.6% of lines and 99.2% of
branches covered and no router violation or open in 71,077 signal nets.

``signoff run signoff/lane.toml --release`` on the same build (its own
``--out``), after that ``make signoff``, took 51 minutes and ended::

   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Figures
=========

The main figures of the run are listed below.

.. table:: Lane sign-off figures

   ==============================  ========================================
   Figure                          Value
   ==============================  ========================================
   Synthesized cells               61,426 (limit 63,000)
   Cell area, utilization          12,387 um2, 51% with macros
   Setup slack, every mode         +53.8 ps (SS), +234.5 ps (TT), +291.9 ps (FF)
   Hold slack, every mode          +26.0 ps (SS), +16.6 ps (TT), +8.5 ps (FF)
   Router violations, opens        0, 0 of 73,677 nets
   DRC                             0 markers (42,295 in 11 rules that stock blocks break, not judged)
   Power, merge window             45.3 mW (TT)
   Static drop                     0.27% VDD, 0.27% VSS (limit 0.4%)
   Coverage                        99.6% of lines, 99.2% of branches
   Mutants                         26 of 30 (86.7%), control 17 of 20;
                                   28 of 30 in lane_r9
   ==============================  ========================================

3 Report lines
==============

The tightest items of the run::

   setup/func/SS   0.053816 ns (at least 0), u_final.run_keys[3]$_SDFFE_PP0P_/QN to u_final.job_b[9]$_SDFFE_PP0P_/D
   hold/func/SS    0.025958 ns (at least 0), u_final.u_sorter.block[98]$_SDFFE_PP0P_/QN to u_final.u_sorter.block[168]...
   drop/VDD        0.26943 % (at most 0.4), 1.89 mV at u_runs.u_sram.u_macro (103.921, 4.224)
   drop/VSS        0.26671 % (at most 0.4), 1.87 mV at u_runs.u_sram.u_macro (103.921, 3.84)
   mutants/all     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)

4 Notes of the run
==================

The macros have typical-only Liberty, so the slack near them and the
power and drop figures are estimates. The DRC deck ran on 63 of the
die's 315 windows. The kit has no antenna rules and no LVS deck; LVS
traced the GDS's metal and vias to every pin, with the macros as black
boxes.

Release run
-----------

``signoff run signoff/lane.toml --release`` on the same clean build of
commit ``5b65e0c`` (release 1.0), after the ``make
signoff`` above had written runs/signoff.csv, ended::

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check found every main figure equal to the recorded one.
