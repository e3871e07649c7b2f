r05: top placed at K = 8
========================

The top at K = 8 (18,123 cells at synthesis, 5,181 flops) was placed round the pipe views of r04::

    floorplan: top die 514.944 x 222.480 um
    spares: 107 clusters on a 34 x 15 grid, 873 cells, 99.9 um2, 3.02% of 3305.8 um2
    timing: setup WNS 7.1 ps, TNS 0.0 ps at SS; hold WNS -13.2 ps at FF, 28.2 ps at SS

The die is 514.9 x 222.5 um instead of 395 x 220 um because each pipe is 113 um wide. Channels are
11.23 um between pipes and 10.06 um beside the history column, within the 12 um target; the band
above the pipes is 42.1 um. ``check_floorplan`` first failed on the pipes' halos, because the check
held every macro to the SRAMs' 2 um while the pipes carry 1.08 um by design (the strip for the
descriptor port buffers under them is 4.32 um). The check now holds SRAMs to 2 um and pipes to 1 um.

These figures rest on the pipe's views written from its placed database with ideal clocks, and on
the typical-only fakeram models, so they are estimates.
