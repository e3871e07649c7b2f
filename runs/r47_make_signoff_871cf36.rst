r47: clean make signoff of 871cf36, stopped after the pipe
==========================================================

r47 is ``make -k -j4 SIGNOFF_CORES=6 signoff`` from a clean clone of ``871cf36`` with an empty build
folder, started at 22:35 UTC beside r46's continuation and run at nice 10 so that r46's top kept the
cores. The pipe was final at 02:20, 3 h 45 min after the start. Its ECO took as long as r46's, with
the same DRT-1231 retry in round 2.

The pipe repeated r46's byte for byte at the committed thread counts. The synthesized netlist, the
placed DEF, the final DEF and the final Verilog have the same MD5 sums in both builds. Only the final
SPEF differs, and the flow read the same figures on it::

    eco: after the ECO, setup WNS 24.5 ps, TNS 0.0 ps at SS; hold WNS 6.2 ps at FF, 25.3 ps at SS

The top's synthesized netlist also equals r46's. The run was stopped at 02:27, during the top's
placement, because with the same pipe and the same top netlist its top would have repeated r46's,
whose ECO did not converge (r46's record). No sign-off ran in r47.
