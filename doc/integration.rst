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

The outline of section 1.1 is that of release 1.2 (runs lane_r22 and
top_r38). Every other layout figure of this document comes from the
layouts of release 1.1, commit ``01aab01`` (runs top_r30 and lane_r13,
signed off as top_r31 and lane_r16), and the views that ``make
handoff`` wrote from them, unless a table names another run. Release
1.2 moves the pins with the outlines and changes the clock trees, so
those figures hold for release 1.1 only until its hand-off views are
written.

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
   lane outline                195.264 x 137.700 um   cells and macros at 53%, 52.4% as routed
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
   north  s_rows_tdata[63:0]     input      M5     388.188    406.332
   north  s_rows_tvalid          input      M5     406.620    406.620
   north  s_rows_tready          output     M5     406.908    406.908
   north  s_rows_tlast           input      M5     407.196    407.196
   north  s_rows_tuser           input      M5     407.484    407.484
   north  s_rows_tkeep[15:0]     input      M5     407.772    412.092
   north  clk                    input      M5     412.380    412.380
   north  rst_n                  input      M5     412.668    412.668
   north  s_rows_tdata[127:64]   input      M5     412.956    431.100
   east   m_results_tvalid       output     M4     195.612    195.612
   east   m_results_tuser[23:0]  output     M4     195.756    199.068
   east   m_results_tready       input      M4     199.212    199.212
   east   m_results_tlast        output     M4     199.356    199.356
   east   m_results_tdata[63:0]  output     M4     199.500    208.572
   west   s_axil_wvalid          input      M4     191.148    191.148
   west   s_axil_wstrb[3:0]      input      M4     191.292    191.724
   west   s_axil_wready          output     M4     191.868    191.868
   west   s_axil_wdata[31:0]     input      M4     192.012    196.476
   west   s_axil_rvalid          output     M4     196.620    196.620
   west   s_axil_rresp[1:0]      output     M4     196.764    196.908
   west   s_axil_rready          input      M4     197.052    197.052
   west   s_axil_rdata[31:0]     output     M4     197.196    201.660
   west   s_axil_bvalid          output     M4     201.804    201.804
   west   s_axil_bresp[1:0]      output     M4     201.948    202.092
   west   s_axil_bready          input      M4     202.236    202.236
   west   s_axil_awvalid         input      M4     202.380    202.380
   west   s_axil_awready         output     M4     202.524    202.524
   west   s_axil_awaddr[7:0]     input      M4     202.668    203.676
   west   s_axil_arvalid         input      M4     203.820    203.820
   west   s_axil_arready         output     M4     203.964    203.964
   west   s_axil_araddr[7:0]     input      M4     204.108    205.116
   west   lite_rst_n             input      M4     205.260    205.260
   west   lite_clk               input      M4     205.404    205.404
   west   scan_out[7:0]          output     M4     205.548    206.556
   west   scan_in[7:0]           input      M4     206.700    207.708
   west   scan_enable            input      M4     207.852    207.852
   west   tdo                    output     M4     207.996    207.996
   west   tdi                    input      M4     208.140    208.140
   west   tms                    input      M4     208.284    208.284
   west   trst_n                 input      M4     208.428    208.428
   west   tck                    input      M4     208.572    208.572
   =====  =====================  =========  =====  =========  =======

The south edge has no pins. The west and east pins stay within the
band's height, because the lanes below it block M1 to M6.

3 Clocks and resets
===================

3.1 Clock pins
--------------

The three clock pins and their measured insertion delays are listed
below. Each figure is the earliest and latest rising arrival at a
register clock pin in the functional mode, with the 5% on-chip variation
of the sign-off and the lanes' own trees counted in. They come from the
clock report of flow/level.mk (flow/common/clock_report.tcl), run on the
final database, its extracted SPEF and the views of each corner. The
row for the lane is the hardened lane alone, from its own clk pin, and
is contained in the clk row. The top's rows and the tables of this
section were measured on the release 1.1 top (top_r30, whose final DEF
its clean sign-off rebuilt byte for byte); the lane's row is that of
the lane of release 1.0, which release 1.1 keeps byte for byte.

.. table:: Clock insertion delay at the registers

   =========  =====  ==========  ================  ================  ================
   Pin        Edge   Period      SS (ps)           TT (ps)           FF (ps)
   =========  =====  ==========  ================  ================  ================
   clk        north  909 ps      372.2 to 470.2    273.2 to 355.3    217.7 to 291.1
   lite_clk   west   1,818 ps    161.7 to 191.7    119.1 to 141.3    95.4 to 113.2
   tck        west   20 ns       343.7 to 412.3    265.7 to 315.4    215.2 to 259.1
   lane clk   north  909 ps      203.9 to 262.4    151.2 to 194.5    120.4 to 157.9
   =========  =====  ==========  ================  ================  ================

The skew within each clock is given below as the timer reports it for
setup and hold. It includes the difference of the early and late
derates and the uncertainty (27 ps for setup, 8 ps for hold), with the
common path's pessimism removed.

.. table:: Clock skew at SS

   =========  ==============  =============
   Clock      Setup skew      Hold skew
   =========  ==============  =============
   clk        99.4 ps         -83.7 ps
   lite_clk   40.1 ps         -21.2 ps
   tck        67.0 ps         -44.9 ps
   =========  ==============  =============

The clk skew is between the lanes' trees, which are built inside each
lane, and the flops of the band. It is part of the sign-off timing and
needs nothing from the chip.

3.2 Divided clock
-----------------

lite_clk must be clk divided by two outside the block, rising with
every second rising edge of clk, and must enter the lite_clk pin from
the same source as clk. The block times every path between the two as
synchronous, with both clocks at their pins at the same time. Any skew
between the two pins therefore comes out of the slack of those paths,
which is listed below for the functional mode. The hold slack is
least at FF and the setup slack at SS.

.. table:: Slack of paths between clk and lite_clk

   ===================  =================  ================
   Paths                Setup slack (SS)   Hold slack (FF)
   ===================  =================  ================
   clk to lite_clk      173.0 ps           154.2 ps
   lite_clk to clk      242.9 ps           53.4 ps
   ===================  =================  ================

The chip's clock tree must hold lite_clk's arrival at its pin between
53 ps before and 154 ps after clk's arrival at the clk pin, at every
corner. An early lite_clk is bounded by the hold of the lite_clk to clk
paths, a late one by the hold of the clk to lite_clk paths. tck is
asynchronous to both and needs no balancing.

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
   VDD  M8     horizontal  34     2           6
   VDD  M9     vertical    136    2           6
   VSS  M8     horizontal  35     2           6
   VSS  M9     vertical    136    2           6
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
   lane           0.4%    0.27% VDD, 0.27% VSS              lane_r16, layout of lane_r13
   top            2.0%    1.62% VDD, 1.97% VSS              top_r31, layout of top_r30
   strip          2.4%    1.89% VDD, 2.24% VSS (sum)        lane_r16 with top_r31
   =============  ======  ================================  ===================================

The figures come from the two sign-off runs of release 1.1's clean
checkout (commit ``01aab01``), on the final layouts that release 1.1
delivers. The lane's run takes its current from the top's workload in
the merge window, 44.55 mW at TT. The top's run counts each of the four
lanes at that 44.55 mW and the band and the top's memories at their
own, 231.5 mW for the whole strip. The strip's row adds the two
levels' shares, as the budget above does. All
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

The views of release 1.1 were written by ``make handoff`` on the build
of the clean ``make signoff`` of commit ``01aab01``, from the routed
databases that it signed off (final DEF SHA-256 ``5c34e5427698f05f...``
for the top and ``ae8c91effe9cbd7a...`` for the lane). Release 1.0's
views came from commit ``5b65e0c`` in the same way (top
``58965dc6edf62110...``); its lane is the same.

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

Both levels were built from RTL to GDS by ``make signoff`` from a clean
checkout of commit ``01aab01`` (release 1.1), which signed both off
(lane_r16 and top_r31, every project check passed), and ``make
handoff`` wrote every view of section 7 and the chain descriptions on
that build. The outline, pin and supply tables were written by
scripts/integration_figures.py from the two LEF files; on the top's
LEF of release 1.1 the script printed the same tables as on release
1.0's, so sections 1, 2 and 5.1 stand unchanged. The clock figures of
section 3 come from the clock report of the top on its final database
of release 1.1, with the SPEF and Liberty views of each corner, and the
drop figures of section 5.2 from the two sign-off runs of that build.
The scan shift ran in the same ``make signoff`` on both final netlists;
the netlist MBIST run is reported in the test program datasheet,
section 8.

No chip-level check was run. There was no chip timing with these
views, no chip DRC or LVS over the block's GDS, and no drop analysis
with a real bump array or with the chip's own supply network.
