Vyatka-CCS
==========

Vyatka-CCS is the congestion-culprit sampler of a 12.8 Tb/s switch, built in
ASAP7 at 1.06 GHz as a pipe partition placed four times and a top band. Its
documents are:

* Vyatka-CCS specification, the plan with its floorplan and clocking
* Vyatka-CCS interface, the ports, registers and data formats
* Vyatka-CCS integration notes, for the chip team
* Vyatka-CCS hand-off views, how each delivered view is built
* Design review, the review table of the plan
