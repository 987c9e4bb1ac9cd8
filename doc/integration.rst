.. ==============================================================
.. integration.rst
.. Placing the aggregator strip in a chip
.. ==============================================================

==================================
Percentile aggregator: integration
==================================

1 Block
=======

The block is delivered as the hardened macro ``aggregator``, which holds
four placements of the hardened partition ``lane``. It is a 4:1 strip
meant to sit between the scan-filter engine on its north edge and the
join engine on its south edge. Rows enter on the north edge, results
leave on the east edge toward the output writer, and the register, JTAG
and scan pins are on the west edge.

The layout figures of this document come from the layouts of release
1.4 and from the views written from them (section 7). A plain ``make
signoff`` from a clean checkout of commit ``b383590`` rebuilt the
layouts of lane_r35 and top_r52 byte for byte and signed them off as
lane_r36 and top_r53, whose drop figures section 5.2 gives. The outline
of section 1.1 was first measured on lane_r22 and top_r38, and every
later release keeps it.

1.1 Outline
-----------

The strip's height is a lane's height plus the band that holds the top
logic above the lanes, and its width is four lanes with three routing
channels between them. The core edge is 1.08 um inside the die on every
side. The sizes as built are listed below, as the hand-off LEF files
give them.

.. table:: Outline

   ==========================  =====================  ==========================================
   Item                        Size                   Derivation
   ==========================  =====================  ==========================================
   lane outline                195.264 x 137.700 um   cells and macros at 53%, 53.0% as routed
   lane area                   26,888 um2
   channel between lanes       5.616 um               13 steps of the 0.432 um site grid
   band                        60.480 um              from the lanes' top to the core edge
   strip outline               800.280 x 200.340 um   1.296 + 4 x 195.264 + 3 x 5.616 + 1.08
   strip area                  160,328 um2            sign-off goal 160,400 um2
   ==========================  =====================  ==========================================

The lanes are placed at x = 1.296, 202.176, 403.056 and 603.936 um and
y = 1.080 um, lane 0 at the west end. Lane 3 ends flush with the east
core edge. The strip is 200.34 um tall, so that the fourth row of bumps,
at y = 175 um, lies on it with its whole 50 um pitch.

2 Pins
======

All signal pins are on M4 and M5, at the edges listed below. Positions
run from the west end for north pins and from the south end for east
and west pins, in um from the die origin. The north pins are 0.288 um
apart, on every sixth M5 track, with tdata[63:0] west of the stream
controls and tdata[127:64] east of them. The table is written by
scripts/integration_figures.py from the hand-off LEF.

.. table:: Signal pins by edge

   =====  =====================  =========  =====  =========  =======
   Edge   Pins                   Direction  Layer  From (um)  To (um)
   =====  =====================  =========  =====  =========  =======
   north  s_rows_tdata[63:0]     input      M5     378.684    396.828
   north  s_rows_tvalid          input      M5     397.116    397.116
   north  s_rows_tready          output     M5     397.404    397.404
   north  s_rows_tlast           input      M5     397.692    397.692
   north  s_rows_tuser           input      M5     397.980    397.980
   north  s_rows_tkeep[15:0]     input      M5     398.268    402.588
   north  clk                    input      M5     402.876    402.876
   north  rst_n                  input      M5     403.164    403.164
   north  s_rows_tdata[127:64]   input      M5     403.452    421.596
   east   m_results_tvalid       output     M4     185.340    185.340
   east   m_results_tuser[23:0]  output     M4     185.484    188.796
   east   m_results_tready       input      M4     188.940    188.940
   east   m_results_tlast        output     M4     189.084    189.084
   east   m_results_tdata[63:0]  output     M4     189.228    198.300
   west   s_axil_wvalid          input      M4     180.876    180.876
   west   s_axil_wstrb[3:0]      input      M4     181.020    181.452
   west   s_axil_wready          output     M4     181.596    181.596
   west   s_axil_wdata[31:0]     input      M4     181.740    186.204
   west   s_axil_rvalid          output     M4     186.348    186.348
   west   s_axil_rresp[1:0]      output     M4     186.492    186.636
   west   s_axil_rready          input      M4     186.780    186.780
   west   s_axil_rdata[31:0]     output     M4     186.924    191.388
   west   s_axil_bvalid          output     M4     191.532    191.532
   west   s_axil_bresp[1:0]      output     M4     191.676    191.820
   west   s_axil_bready          input      M4     191.964    191.964
   west   s_axil_awvalid         input      M4     192.108    192.108
   west   s_axil_awready         output     M4     192.252    192.252
   west   s_axil_awaddr[7:0]     input      M4     192.396    193.404
   west   s_axil_arvalid         input      M4     193.548    193.548
   west   s_axil_arready         output     M4     193.692    193.692
   west   s_axil_araddr[7:0]     input      M4     193.836    194.844
   west   lite_rst_n             input      M4     194.988    194.988
   west   lite_clk               input      M4     195.132    195.132
   west   scan_out[7:0]          output     M4     195.276    196.284
   west   scan_in[7:0]           input      M4     196.428    197.436
   west   scan_enable            input      M4     197.580    197.580
   west   tdo                    output     M4     197.724    197.724
   west   tdi                    input      M4     197.868    197.868
   west   tms                    input      M4     198.012    198.012
   west   trst_n                 input      M4     198.156    198.156
   west   tck                    input      M4     198.300    198.300
   =====  =====================  =========  =====  =========  =======

The south edge has no pins. The west and east pins stay within the
band's height, because the lanes below it block M1 to M6. The row pins
span 378.684 to 421.596 um around the die's centre at 400.14 um. The
pins keep release 1.1's order, but every north pin lies 9.504 um
further west and every east and west pin 10.272 um lower than in
release 1.1.

3 Clocks and resets
===================

3.1 Clock pins
--------------

The three clock pins and their measured insertion delays are listed
below. Each figure is the earliest and latest rising arrival at a
register clock pin in the functional mode, with the 5% on-chip variation
of the sign-off and the lanes' own trees counted in. They come from
``make -f flow/level.mk LEVEL=aggregator clock-report`` (and
``LEVEL=lane`` for the lane's row), which runs
flow/common/clock_report.tcl on the final database with the hand-off
SPEF and Liberty views of each corner. The row for the lane is the
hardened lane alone, from its own clk pin, and is contained in the clk
row. They were measured on lane_r36 and top_r53, as built from commit
``b383590``.

.. table:: Clock insertion delay at the registers

   =========  =====  ==========  ================  ================  ================
   Pin        Edge   Period      SS (ps)           TT (ps)           FF (ps)
   =========  =====  ==========  ================  ================  ================
   clk        north  909 ps      347.4 to 443.9    254.8 to 335.9    202.8 to 274.9
   lite_clk   west   1,818 ps    127.8 to 154.7    96.8 to 118.4     79.3 to 97.8
   tck        west   20 ns       388.9 to 450.0    290.2 to 338.6    234.4 to 277.4
   lane clk   north  909 ps      198.5 to 259.1    144.6 to 191.4    113.6 to 154.4
   =========  =====  ==========  ================  ================  ================

In release 1.2 (top_r38 with the lane of lane_r27) clk arrived at 331.9
to 429.0 ps at SS.

The skew within each clock is given below as the timer reports it for
setup and hold. It includes the difference of the early and late
derates and the uncertainty (27 ps for setup, 8 ps for hold), with the
common path's pessimism removed.

.. table:: Clock skew at SS

   =========  ==============  =============
   Clock      Setup skew      Hold skew
   =========  ==============  =============
   clk        163.4 ps        102.3 ps
   lite_clk   46.0 ps         -27.7 ps
   tck        56.9 ps         -38.2 ps
   =========  ==============  =============

Both clk figures at SS come from the enable check of the clock gate
clockgate$_1159, whose clock pin is reached 252 to 285 ps after the
port, against the flop that drives its enable, u_counter.given[0]. At
FF the clk hold skew is -66.6 ps, between the band's flop
u_link3.cfg_fraction[17] and the clk pin of u_lane3, whose tree is
built inside the lane. The skew is part of the sign-off timing and
needs nothing from the chip.

3.2 Divided clock
-----------------

lite_clk must be clk divided by two outside the block, rising with
every second rising edge of clk, and must enter the lite_clk pin from
the same source as clk. The block times every path between the two as
synchronous, with both clocks at their pins at the same time. Any skew
between the two pins therefore comes out of the slack of those paths,
which is listed below for the functional mode, from the same clock
report. The hold slack is least at FF and the setup slack at SS.

.. table:: Slack of paths between clk and lite_clk

   ===================  =================  ================
   Paths                Setup slack (SS)   Hold slack (FF)
   ===================  =================  ================
   clk to lite_clk      139.9 ps           131.9 ps
   lite_clk to clk      159.9 ps           34.8 ps
   ===================  =================  ================

The chip's clock tree must hold lite_clk's arrival at its pin between
34 ps before and 131 ps after clk's arrival at the clk pin, at every
corner. An early lite_clk is bounded by the hold of the lite_clk to clk
paths at FF. A late one is bounded by the hold of the clk to lite_clk
paths at FF, which has less slack than the setup of the lite_clk to clk
paths at SS. tck is asynchronous to both and needs no balancing.
Release 1.2 allowed 38 ps before and 110 ps after.

3.3 Resets
----------

Each clock has its own active-low reset, asserted asynchronously and
released inside the block. The chip can release a reset at any time, so
it needs no timing against the clocks. The minimum lengths are the
interface datasheet's (section 1).

.. table:: Reset pins

   ===========  =====  ==================  ===================================
   Pin          Edge   Minimum assertion   Released through
   ===========  =====  ==================  ===================================
   rst_n        north  16 clk cycles       two-flop synchronizer on clk
   lite_rst_n   west   8 lite_clk cycles   two-flop synchronizer on lite_clk
   trst_n       west   20 ns               none, with tck stopped
   ===========  =====  ==================  ===================================

The resets can be asserted in any order and at any time. A batch in
progress when rst_n is asserted is lost and must be sent again from its
pass one.

4 Port budgets
==============

The budgets below are the specification's (section 4). Each counts from
the mean clock arrival at the block's port registers, so a chip path
that starts or ends at a block pin is timed against the block's Liberty
view, which includes the insertion delay of section 3.1. A minimum
delay of zero is assumed for hold.

.. table:: Chip's share of the period at each interface

   ==============  ==========  ==================  ===================
   Interface       Clock       Input delay (chip)  Output delay (chip)
   ==============  ==========  ==================  ===================
   s_rows_*        clk         364 ps              409 ps
   m_results_*     clk         364 ps              409 ps
   s_axil_*        lite_clk    909 ps              909 ps
   tms, tdi        tck         10 ns               --
   tdo             tck (fall)  --                  10 ns
   scan_*          clk         364 ps, shift only  409 ps, shift only
   ==============  ==========  ==================  ===================

The driving cell assumed at every input is BUFx4_ASAP7_75t_R, and the
load at every output 4 fF.

5 Power
=======

5.1 Supply pins and bumps
-------------------------

The block has one VDD and one VSS. Its supply pins are the M8 and M9
straps listed below, over the whole outline. The table is written by
scripts/integration_figures.py from the hand-off LEF.

.. table:: Supply pins on the top layers

   ===  =====  ==========  =====  ==========  ==========
   Net  Layer  Straps      Count  Width (um)  Pitch (um)
   ===  =====  ==========  =====  ==========  ==========
   VDD  M8     horizontal  33     2           6
   VDD  M9     vertical    133    2           6
   VSS  M8     horizontal  33     2           6
   VSS  M9     vertical    133    2           6
   ===  =====  ==========  =====  ==========  ==========

The grid and its drop analysis assume bumps at a 50 um pitch over the
whole strip, VDD and VSS alternating in a checkerboard, with a VDD bump
at (25, 25) um from the block's origin, 32 bumps of each net. Each
16 um pad must land on the M9 straps of its own net beneath it. The
drop analysis feeds each bump at the two or three straps under its pad,
each at the pad's centre row and 6 um above and below, which gives 258
feed points for VDD and 252 for VSS. A chip bump array with another
pitch, phase or pad size voids the drop figures of section 5.2.

5.2 Drop share
--------------

The static drop limit is 3% at 1.25 times the power of pass two with
all lanes merging, or 2.4% at the workload's power, at which it is
measured. The drops of the two levels add, so the limit is shared as
below. The chip's drop from its supply to the bumps is outside this
budget.

.. table:: Static drop at the workload's power

   =============  ======  ================================  ===================================
   Level          Limit   Measured                          Run and layout
   =============  ======  ================================  ===================================
   lane           0.4%    0.33% VDD, 0.32% VSS              lane_r36, layout of lane_r35
   top            2.0%    1.26% VDD, 1.80% VSS              top_r53, layout of top_r52
   strip          2.4%    1.59% VDD, 2.13% VSS (sum)        lane_r36 with top_r53
   =============  ======  ================================  ===================================

The figures come from the two sign-off runs of the plain ``make
signoff`` of commit ``b383590`` from a clean checkout, on the final
layouts of release 1.4. The lane's run takes its current from the top's
workload in the merge window, 36.77 mW at TT. The top's run counts each
of the four lanes at that 36.77 mW and the band and the top's memories
at their own, 194.71 mW for the whole strip. The strip's row adds the
two levels' shares, as the budget above does. The top's VSS figure is
1.8031%, at counter bank 2, and its VDD figure 1.2634%, at counter
bank 0. Release 1.2 gave 1.58% VDD and 2.12% VSS for the strip. All
drop figures rest on the macros' typical-only power, so they are
estimates.

6 Keep-outs and blockages
=========================

The block's abstract obstructs M1 to M9 over the whole outline, apart
from its pin shapes. The chip may not route over the block on any
layer, and reaches it only at the pins of section 2 and the supply
straps of section 5.1. The block has no halo of its own beyond the
1.08 um between die and core edges, so the chip's placement must keep
its own spacing to the outline. The south edge carries no pins and can
abut the join engine's channel.

7 Hand-off views
================

``make handoff`` builds the views below into build/handoff/LEVEL for
both levels, from a clean checkout or after ``make signoff``. Each view
is written from the routed database that sign-off judged, and each
corner's Liberty and SPEF in a session with that corner alone. LEVEL is
``lane`` or ``aggregator``.

.. table:: Hand-off views

   ==================  ============================================  ===============================
   View                Files                                         Source
   ==================  ============================================  ===============================
   GDS                 LEVEL.gds                                     final layout, lanes merged in
   LEF                 LEVEL.lef                                     abstract of the final layout
   Liberty             LEVEL_slow.lib, _typical.lib, _fast.lib       SS, TT and FF, functional mode
   Netlist             LEVEL.v                                       final netlist, with scan
   SPEF                LEVEL_slow.spef, _typical.spef, _fast.spef    extracted at each corner
   SDC                 LEVEL_func.sdc, _shift.sdc, _capture.sdc,     each mode as the timer read it
                       _mbist.sdc
   Scan stitch         LEVEL_scan_stitch.txt                         the layout's stitch list
   Chain description   LEVEL_chains.json, LEVEL_chains.txt           the test program datasheet
   ==================  ============================================  ===============================

The kit has one set of extraction rules, so the three SPEF files hold the
same values. Each SDC stands alone: its port delays are numbers against
a register clock pin of the layout, and times are in ps and loads in fF.
The Liberty views are written without the driving cell on the inputs,
which would otherwise be counted into every arc.

The views of release 1.4 were written by ``make handoff`` on the build
of the plain ``make signoff`` of commit ``b383590``, from the lane of
lane_r36 (final DEF SHA-256 ``5c9b78a1c1441825...``) and the top of
top_r53 (``ec87a17383de7bc6...``). Release 1.2's views came from
lane_r27 (``0ee1a229b2ee92b8...``) and top_r38
(``e4d40d57e148ff18...``).

8 Memories
==========

The 25 SRAM macros are the kit's abstract views, whose Liberty has one
typical corner. The same view stands in the SS, TT and FF runs, with a
derate of 10% instead of 5% on its delays. Every timing figure near a
macro, and every power and drop figure, is therefore an estimate. The
GDS holds no layout for the macros, which must be replaced by the
foundry's memories at the chip level.

9 What was run
==============

The release 1.4 layouts were built by a plain ``make signoff`` from a
clean checkout of commit ``b383590``. Its final DEFs equal those of
lane_r35 and top_r52 byte for byte, and it passed the sign-off at both
levels (lane_r36, top_r53) and every project check on them: the
four-state check, the scan shift on both final netlists, the flat
timing of the strip, the cell mix and the floorplan check. The drop
figures of section 5.2 come from those two runs.

``make handoff`` then ran on the same build and started no layout step.
It wrote every view of section 7 and the chain descriptions (four
chains of 4,339 to 4,341 flops in the lane, eight of 10,295 to 10,303
at the top). The pin and supply tables were written by
scripts/integration_figures.py from the two hand-off LEF files. They
equal those of release 1.2, with the same outline (lane 195.264 x
137.700 um, strip 800.280 x 200.340 um). The clock figures of section 3
come from ``make -f flow/level.mk LEVEL=aggregator clock-report`` and
``... LEVEL=lane clock-report`` on the same build. ``make
mbist-netlist`` on the same final netlists passed both of its MBIST
runs (test program datasheet, section 8).

No chip-level check was run. There was no chip timing with these
views, no chip DRC or LVS over the block's GDS, and no drop analysis
with a real bump array or with the chip's own supply network.
