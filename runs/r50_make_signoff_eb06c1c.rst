r50: make signoff of eb06c1c, stopped by the pipe's own constraint check
=========================================================================

r50 was ``make -k -j4 SIGNOFF_CORES=6 signoff`` from a clean clone of ``eb06c1c`` with an empty build
folder on a replaced machine (no database of r46 to r49 was left), started at 21:38 UTC. It is the
first run of the two mends for r48's top failures:

* ``52ce8e2``: ``ccs_snapshot`` stores only ``row_base``'s bits above the rank's (``rtl`` failed on
  ``u_snapshot.port_addr[7:1]``; r48's record gives the cause).
* ``eb06c1c``: the flow's sessions no longer hold ``scan_en`` at 0 and take every path from it out
  instead (``electrical`` failed on ``u_snapshot.u_shadow_gate.u_icg/SE``, 321 ps at FF).

Why scan_en
-----------

The failing pin is a load of a 64-load net of the scan-enable tree, and the ECO rounds, which repair
slew 20% short of the limit on the extracted wires, had not changed that net in any round. The
function SDC held ``scan_en`` at 0 by ``set_case_analysis`` in the flow too. A test net in openroad
showed what that does: 64 AND2 cells spread over a 380 um core, one input of each on port ``se`` and
the other on port ``a``, both driven by a BUFx4, placement estimates at 38 ohm and 0.216 fF per um.
With ``set_case_analysis 0`` on ``se``, ``repair_design`` repaired ``a`` alone (28 buffers in 1 net)
and ``report_check_types -max_slew`` still listed the 64 pins on ``se`` over 320 ps afterwards; with
a false path from ``se`` in place of the constant, it repaired both (64 buffers in 9 nets) and none
was left over. So the flow never repaired the scan-enable tree's slew while sign-off's electrical
check reads it. Sign-off's own modes still hold ``scan_en`` at 0 (function) and 1 (shift).

Where it stopped
----------------

Synthesis of both levels, the pipe's floorplan and grid ran; the pipe's global placement stopped at
its own constraint check, 4 minutes in::

    Error: gplace.tcl, 6 constraints: check_setup found 9113 faults, first: {There are 9113 unconstrained endpoints. _74516_/SE} ...

With every path from ``scan_en`` false, the scan flops' SE pins had no check left. ``8d48df9`` takes
only the setup paths out, as the SDC does for the scan inputs, so hold from ``scan_en`` stays timed
in the flow and its nets are still free of case analysis. r51 is the same run at ``8d48df9``.

``signoff run signoff/ccs_top.toml --only rtl`` could not be run on r50's synthesized top alone: the
check reads the netlist of the final layout (with another block's database in its place it stopped
on "the layout is of ccs_pipe, and the design's top is ccs_top").
