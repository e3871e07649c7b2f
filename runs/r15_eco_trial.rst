r15: first runs of the ECO stage
================================

``flow/eco.tcl`` was run for the first time, on the only database with a finished detailed route: the
trial top of r11 (``top_1917``, RTL of 17bf6da), whose route ended with no violation, read with the
pipe's clock-tree views of that trial. This tries the stage, not the design of record.

::

    eco: routed, setup WNS 110.9 ps, TNS 0.0 ps at SS; hold WNS -92.8 ps at FF, -158.6 ps at SS
    eco: 782 cells added or resized
    eco: 1328 nets to route again
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The repair on extracted wires added or resized 782 cells, and the incremental global route then
stopped with overflow, so no detailed route was started. A second run let the incremental global
route end with its overflow (``-allow_congestion``) and leave it to the detailed router, whose first
pass reported 702,850 violations at 40%, far more than the 1,328 nets whose wires were removed could
explain, so the run was stopped and the change was not kept. Why the router took up so much more was
not found.

The stage is therefore not yet usable. The next tries are to keep the routed nets' global guides
(whether the incremental route rebuilt them was not checked), to route the changed nets alone from a DEF as the
placement of spares for revision B will need anyway, and to limit the hold repair, which at -158.6 ps
on this trial layout asked for most of the 782 cells.
