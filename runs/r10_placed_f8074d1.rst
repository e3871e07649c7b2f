r10: both levels placed from one commit
=======================================

The earlier placed figures came from working trees whose RTL changed between runs. This run rebuilt
both levels from an empty folder on commit f8074d1, whose RTL and flow scripts are those of every
later commit of this session: ``make BUILD=build/rel THREADS=8 place-pipe abstract-pipe place-top``
(25 minutes on a shared machine).

Pipe::

    42537 9.71E+03 cells
    floorplan: pipe die 113.184 x 176.040 um, core 111.456 x 173.880 um, starting utilization 53.9%
    spares: 251 clusters on a 15 x 25 grid, 2045 cells, 234.1 um2, 3.60% of 6495.3 um2
    timing: setup WNS 87.8 ps, TNS 0.0 ps at SS; hold WNS -9.9 ps at FF, 11.8 ps at SS
    timing: V4 result registers, 82 pins, worst setup slack 154.2 ps at SS (u_vote.r1_entry[1]_reg/D)
    timing: 43110 cells, LVT 13939, RVT 25088, SLVT 4083 (9.5%)

Top, placed round the pipe's views from the run above (K = 8)::

    18123 5.48E+03 cells
    floorplan: top die 514.944 x 222.480 um
    spares: 128 clusters on a 35 x 16 grid, 1041 cells, 119.2 um2, 3.61% of 3305.8 um2
    timing: setup WNS 3.5 ps, TNS 0.0 ps at SS; hold WNS -12.4 ps at FF, 29.9 ps at SS
    timing: 20538 cells, LVT 8974, RVT 8896, SLVT 2668 (13.0%)

The top's worst path is still the register file's read (``request_addr[2]_reg``, axi_clk, to
``response_rdata[13]_reg``, clk). The project's checks on these databases:

================= ============================== ==============================
Check             ccs_pipe                       ccs_top
================= ============================== ==============================
check_floorplan   PASS, 53.86% starting          PASS, channels 11.23 and 10.06 um
spares            PASS, 3.48%, 66 gates near V4  PASS, 3.48%
slvt              PASS, 9.42%                    PASS, 12.91%
================= ============================== ==============================

Four pipes and the top come to 188,271 cells at synthesis. Hold is shown before any hold repair; no
clock tree, scan stitching or routing is in these figures, and the top's rest on the pipe's placed
views and the typical-only fakeram models, so all are estimates.
