.. ==============================================================
.. integration.rst
.. Notes for placing the aggregator in a chip
.. ==============================================================

==================================
Percentile aggregator: integration
==================================

1 Hand-off views
================

The block is delivered as a hardened macro ``aggregator`` with four
copies of the partition ``lane`` inside it. ``make handoff`` builds the
views below into build/handoff from a clean checkout.

.. table:: Hand-off views

   ===============  =======================================================
   View             Content
   ===============  =======================================================
   GDS              final layout of each level, the lane inside the top
   LEF              abstract of each level, pins and obstructions
   Liberty          timing view of each level at the slow and fast corners
   Netlist          final netlist of each level, with scan
   SPEF             extracted parasitics of each level and corner
   SDC              constraints of each level and mode
   ===============  =======================================================

Each timing view is written in a session of its own with one corner
loaded, from the level's SDC without its driving-cell lines, so that a
parent reads true clock-to-output times.

2 Placement in the chip
=======================

The block is a 4:1 strip meant to sit between the scan-filter engine on
its north edge and the join engine on its south edge. Its pins are on
the edges listed below.

.. table:: Pin edges

   ======================================  ========  ===========================================
   Pins                                    Edge      Note
   ======================================  ========  ===========================================
   s_rows_*, clk, rst_n                    north     centre of the edge
   m_results_*                             east      within the band, toward the output writer
   s_axil_*, lite_clk, lite_rst_n          west      within the band
   tck, tms, tdi, tdo, trst_n              west      within the band
   scan_enable, scan_in, scan_out          west      within the band
   ======================================  ========  ===========================================

Signals inside the block use M1 to M7. M8 and M9 carry VDD and VSS from
the chip's bump array at a 50 um pitch, VDD and VSS alternating in a
checkerboard, and the block's grid connects to them over its whole area.
Nothing of the chip may be routed over the block below M8.

3 Clocks and resets
===================

clk and lite_clk must come from one source, lite_clk divided by two and
rising with every second clk edge, with the skew between their pins held
by the chip's clock tree as for any synchronous pair. tck is asynchronous.

The resets can be asserted at any time and in any order. Each must be
held for its minimum length (interface datasheet, section 1). After
rst_n is released, the first batch can be sent as soon as s_rows_tready
is high. A batch that was in progress when rst_n was asserted is lost,
and the host must send it again from its pass one.

4 Production test
=================

The test program reaches scan and MBIST through the TAP. Scan shift
runs at 10 ns on both clk and lite_clk, driven in phase by the tester,
with test_mode set by the TEST_MODE instruction and scan_enable high.
The chain and TAP description for the test program is generated from
the final netlist (test program datasheet).

An MBIST run is started with MBIST_CONTROL set to 1. The block grants it
at the next batch boundary, runs all 25 macros in parallel, and sets
DONE in MBIST_RESULT. The test program then reads the result register
and clears MBIST_CONTROL, after which the block takes rows again with
empty tables.
