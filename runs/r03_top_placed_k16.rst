r03: top placed at K = 16, and the choice of K
==============================================

The top was synthesized with ``ccs_pipe`` as a black box and placed round the pipe views of r02::

    29924 7.21E+03 cells     Chip area for module '\ccs_top': 7210.052340
    floorplan: top die 522.720 x 222.480 um
    timing: setup WNS -10.9 ps, TNS -25.3 ps at SS; hold WNS -14.3 ps at FF, 12.2 ps at SS

At first synthesis a pipe had 45,564 cells and the top 29,924 of its own at K = 16, so four pipes
and the top come to about 212,000 cells. The merge and snapshot grow by about 1,200 cells for each
step of K, so no K from 8 to 24 brings the total near 104,000. K = 8 is the nearest, and was set.
The planned sizes in the specification were corrected from these counts.

The worst path runs from the AXI slave's request address register (axi_clk) through the register
file's decode and read mux into the clk response register, with the 57 ps uncertainty of the
crossing. It stays the top's worst path in r05.
