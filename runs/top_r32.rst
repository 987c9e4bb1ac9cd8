.. ==============================================================
.. top_r32.rst
.. Top of release 1.1 with clock gating in synthesis
.. ==============================================================

===============================================
Run top_r32: release 1.1 top with clock gating
===============================================

1 Purpose
=========

This run judges synthesis clock gating (item A1 of the specification,
section 5.1) at the top: the RTL of commit ``01aab01`` on the strip of
819.288 x 210.6 um, with the lane of lane_r17, built to GDS at 5
threads and judged with ``signoff run signoff/aggregator.toml --only
size,equiv,rtl,structure,crossings,slack,clocks,electrical,power,ir,placement``.
The equivalence checks held the test enables of the ICGx1 cells at 0.

2 Results
=========

Synthesis inferred 697 gates. The top synthesized to 45,248 cells in
the unit-area build against 47,945, and met 909 ps after layout with
no overflow into detailed routing, against 1 track in release 1.1.

The release 1.1 column is a rebuild of commit ``01aab01``'s top on
this machine, read from the same flow reports. Its drop figures are
those of top_r31 before the lanes' current was counted.

.. table:: top_r32 against the release 1.1 top

   ==================================  ==============  ==============
   Figure                              1.1 rebuilt     top_r32
   ==================================  ==============  ==============
   Placed cells                        62,000          60,313
   Cell area                           9,116.8 um2     8,999.6 um2
   Setup at SS (flow)                  +22.5 ps        +22.0 ps
   Hold at FF (flow)                   not run         +9.3 ps
   Overflow into detailed routing      1 track         0
   Drop VDD / VSS, lanes not counted   1.60% / 1.91%   1.55% / 1.84%
   ==================================  ==============  ==============

size, structure, placement, crossings, power, electrical, slack and ir
passed. equiv and rtl failed on 3,937 of 11,642 registers, because
holding the ICGx1 cells' SE pins did not take the TAP's test_mode out
of the comparison. The run was stopped by a full disk during its clock
check. The drop at VSS stays at counter bank 1 (463.7, 195.4 um), whose
0.8 mW is counted as the requirements give it, so clock gating of the
logic moves it little.

3 What followed
===============

The test enables now go to scan_enable (design review, row R52), which
both equivalence checks hold at 0.
