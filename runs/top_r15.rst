.. ==============================================================
.. top_r15.rst
.. Thinner M6 over the buses alone
.. ==============================================================

===========================================
Run top_r15: thinner M6 over the buses
===========================================

1 Purpose
=========

The run differs from top_r11 in the band's M6 straps (5.4 um in the
lowest 20 um of the band) and in the order of the row ports (tdata[63:0]
west of the controls, tdata[127:64] east).

2 Results
=========

The overflow into detailed routing was 39 tracks on 36 edges, against
34 on 33 in top_r11. After the first route it stood at 9 on M2, 22 on
M4 and 10 on M6, so M6 gained nothing that M2 and M4 lost. 14 edges lay
in the lowest 10 um of the band above the lanes' ports and 22 at the
banks' pin edges and lower corners, the same strips as in top_r11.

3 Decision
==========

In every try so far the overflow stayed in two strips: just above the
lanes' port faces and just below the banks. Cells stand there up to the
2 um row halo, and their pins and local wires take the same M2 and M4
tracks on which the ports' and the pins' wires turn. top_r16 stops the
rows 5.4 um from those faces.

4 Not checked
=============

The layout was not finished, so no timing was read. The drop with the
thinner M6 was judged on top_r16.
