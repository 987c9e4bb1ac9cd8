.. ==============================================================
.. top_r27.rst
.. Bank row east of the row ports
.. ==============================================================

======================================
Run top_r27: bank row east of the ports
======================================

1 Purpose
=========

Five of top_r21's seven overflowed edges lay over bank 0 and along the
north edge above banks 0 and 1, and their nets were mostly the row
ports' (``s_rows_tdata``), which stand over the bank row and turn along
the edge on M6 to find a way down. This run keeps the bank row whole
and moves it just east of the row ports, so that the logic under the
ports has no macro above it: the first pin channel starts at the ports'
east end (x 431.1 um) and bank 0 at x 441.1 um, banks 1 to 3 and the
carry table following as before. The band's extra M6 pairs stayed. The
build was commit ``05d4657``'s ``macros.tcl`` with the extra pairs of
``pdn.tcl`` still in place, not committed, through global route at 5
threads on the lane of lane_r13.

2 Results
=========

The global route entered detailed routing with::

   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

after 12 in the first route. Setup after the repair at global route was
+14.9 ps and hold +10.0 ps, with a wire length of 830,464 um. All nine
edges now lay over banks 0, 1 and 3 in the top 18 um (x 446 to 502 um,
y 192 to 210 um). Their nets were no longer the ports' but the bank
wrappers' (write data and masks, read enables, scan links between the
wrappers), the carry table's and the slots' request registers: the
overflow follows the bank row, where M6 is the only horizontal layer
and the extra pairs take a seventh of it.

3 Next
======

In this place banks 1 and 2 stand astride the VDD bump at x 475 um. At
the old place, top_r20 found banks 2 and 3 and the carry table 30 to
40 um from the nearest VDD bumps, and without the extra M6 pairs the
drop there was 2.19%. top_r28 takes the pairs out at the new place.
