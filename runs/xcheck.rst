.. ==============================================================
.. xcheck.rst
.. Four-state reset check on the RTL
.. ==============================================================

==========================================
Four-state reset check on the top's RTL
==========================================

1 Runs
======

``make xcheck`` was run on the RTL of three commits and on two copies of
the RTL with one reset taken out. Each run started from an all-unknown
state and ran about 2,000 to 4,000 clk cycles in under a second. The
runs are listed below.

.. table:: Runs of the four-state check

   ================================  ======  ===========  =======  =============================================
   RTL                               Result  Edges        Unknown  First report
   ================================  ======  ===========  =======  =============================================
   work tree at commit 3a3d623       fail    3,030        0        pass-two beat not accepted
   commit 63844e5                    pass    2,005        0        --
   commit 5d1ba55                    pass    2,005        0        --
   address_held without reset        fail    4,006        4,006    s_axil_awready is unknown at 21,385 ps
   skid_valid without reset          fail    2,003        2,007    s_rows_tready is unknown at 17,745 ps
   ================================  ======  ===========  =======  =============================================

2 Cause and fix
===============

At commit 3a3d623 the planner was a port list with ``plan_done`` tied
low, so the plan phase never ended and pass two stayed closed. No
control output was unknown up to that point::

   887300: after the common reset: transfers done
   ERROR: tb/xcheck_tb.sv:174: 2778685: pass-two beat not accepted (3030 clk edges checked, 0 unknown)

Once the planner was filled in, the second round's batch left its
result beat (group 7, status OK, lane 0) 59 cycles after its pass-two
beat, and the check passed::

   1031485: result group with tuser 000007, 59 cycles after pass two
   xcheck: 2005 clk edges checked, no unknown control output

3 Bad inputs
============

Two copies of the RTL each lost one reset assignment. In the first,
lite_registers no longer clears ``address_held``, so ``s_axil_awready``
is unknown from the first checked edge and the register write never
completes. In the second, row_ingress no longer clears ``skid_valid``,
so ``s_rows_tready`` is unknown and the pass-one beat is never taken.
Both runs failed with the first unknown output named, as shown in
section 1.

4 Not checked
=============

The check runs on the RTL only. A four-state simulation takes the false
branch of an unknown condition, so an unknown that a netlist would show
can still pass. The units' assertions are turned off for the first
three clk edges, while the reset synchronizer that disables them is
itself unknown.
