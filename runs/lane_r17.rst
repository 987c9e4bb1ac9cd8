.. ==============================================================
.. lane_r17.rst
.. Lane of release 1.1 with clock gating in synthesis
.. ==============================================================

=================================================
Run lane_r17: release 1.1 lane with clock gating
=================================================

1 Purpose
=========

This run judges synthesis clock gating (recovery item A1 of the
specification, section 5.1) on the lane of release 1.1: the RTL of
commit ``01aab01``, its outline of 200.016 x 147.96 um, and a synthesis
script that turns register enables into ICGx1 gates. The scan step
joined each inferred gate's test enable to test_mode. The lane was
built to GDS at 5 threads and judged with ``signoff run
signoff/lane.toml --only
size,equiv,rtl,structure,crossings,slack,clocks,electrical,power,ir,placement``.

2 Results
=========

Synthesis inferred 949 gates for 5,372 register bits. The layout met
909 ps with no router violation and no overflow into detailed routing.

The release 1.1 column is a rebuild of commit ``01aab01``'s lane on
this machine, read from the same flow reports, and its sign-off figures
(logic cells, power, drop) are those of lane_r16.

.. table:: lane_r17 against the release 1.1 lane

   ==================================  ==============  ==============
   Figure                              1.1 rebuilt     lane_r17
   ==================================  ==============  ==============
   Logic cells, buffers and ties aside 61,352          56,276
   Placed cells                        69,690          65,629
   Cell area                           12,172.6 um2    12,037.2 um2
   Setup at SS (flow)                  +23.2 ps        +36.9 ps
   Hold at FF (flow)                   +7.7 ps         +9.5 ps
   Power, merge window                 44.55 mW        39.15 mW
   Static drop                         0.27%           0.27%
   ==================================  ==============  ==============

The sign-off items size, placement, structure, crossings, electrical,
slack, power and ir passed. equiv and rtl failed::

   FAIL  equiv   fail registers: 5108 of 18705 registers' next states differ from the synthesised netlist
   FAIL  rtl     fail registers: 5032 of 18647 registers' next states differ from the RTL

With test_mode free, an inferred gate is open whenever test_mode is
set, so the gated registers load where the RTL holds them. With
test_mode held at 0 in the [[inserted]] entry, both checks passed (42 s
and 114 s). The scan shift check passed on the final netlist with 0
wrong bits in the four chains.

3 What followed
===============

The design review of release 1.2 (row R52) showed that gates opened by
test_mode are also open in capture, so the logic of their enables is
never tested at speed. The scan step now joins the inferred gates' test
enables to scan_enable, which the equivalence checks already hold at 0,
and the test_mode hold was removed again. The cell area fell by only
1%, because each gate is larger than the multiplexers that it replaces.
