r01: first pass of the pipe through placement
=============================================

The first lint-clean pipe netlist was taken through floorplan, power grid, global placement, repair
and detailed placement (``make place-pipe``). The placed worst path was the vote pipeline's V0 to V1
path through ``ccs_hash``::

    timing: setup WNS -1639.8 ps, TNS -123313.8 ps at SS; hold WNS -13.7 ps at FF, -7.4 ps at SS
    Startpoint: u_vote.u_hash.key[102]_reg
    Endpoint: u_vote.v1_tag[11]_reg

Cause: the hash was written as the 104-step serial CRC of the interface definition. Yosys kept it as
a chain of multiplexed XORs about 99 levels deep, and ABC could not rebalance it. Fix: the CRC is
linear from a zero start, so each signature bit is the parity of a fixed set of key bits. The RTL now
builds those sets at elaboration and each bit is one XOR tree. The path left the worst 500 endpoints.

Two flow faults were found on the way. The 60% density strips along the macro pin edges were hard
blockages to the legalizer (``DPL-0004``, 1,124 endcaps); they are now soft. Spares were frozen
before ``global_connect``, so their supply pins stayed open while ``check_power_grid`` passed; the
place stage now connects first and counts unconnected supply pins itself.

======================== ============ ==========
Figure                   r01          r02
======================== ============ ==========
WNS at SS                -1639.8 ps   +32.9 ps
TNS at SS                -123313.8 ps 0
Cell area                6,739.7 um2  6,751.1 um2
======================== ============ ==========

Not checked in this run: hold repair, clock tree, scan stitching.
