r45: a buffer at each pipe's reset pin, on trial T43's top (trial T45)
=======================================================================

Flat timing's last miss is the reset from the top's ``core_rst_n_reg`` into ``u_pipe3/reset_n_reg``
(r42: -11.9 ps at SS in function mode; r43 traced it to a 35.4 fF net that neither level times whole:
the pipe's sign-off drives its ``rst_n`` from a BUFx4, as its SDC says, and the top's sees the view's
pin). Trial T45 tried the first candidate of r42's record on the top of trial T43 (r42's routed top
after the three ECO rounds of ``7003a36``, r43), in its scratch folder. Not committed: the flow of
main is the flow of r44's build, and this step goes into a later build.

Flat timing on T43's top without the step
-----------------------------------------

``checks/flat_timing.tcl`` (as committed, all six runs) on T43's top and r42's pipe: 5 of 6 pass
(function at TT +13.3 ps, at FF +8.3 ps; shift at SS, TT, FF +20.0, +13.3, +8.3 ps); function at SS
fails by 2.5 ps on the same reset path, into ``u_pipe3`` (the first hold buffer in the pipe still
takes 100.0 ps). Setup into the other pipes: +35.9, +29.6 and +30.5 ps.

The step
--------

A fourth ECO round on T43's ``8_eco3.odb`` by ``make``'s ECO recipe, with one step added to the
scratch copy of ``flow/eco.tcl`` among the clock steps: each pipe's ``rst_n`` pin is given a BUFx4
(``insert_buffer``, fed from the top's reset net) just outside the pipe's edge at the pin, the drive
that the pipe's SDC assumes (``set_driving_cell BUFx4_ASAP7_75t_R`` on its inputs). Being new cells of
the clock steps' session, the four buffers and their nets were legalized first and routed globally
from M5 up (r43's ``ECO_CLOCK_LAYERS``), which a committed version would not need to do.

* The round: 8 cells added or resized, 19 nets, 264 neighbours, 0 violations after the route; setup
  +23.9 ps, hold +8.0 ps at FF on the ECO's extraction.
* Finish by its command line, then ``signoff run signoff/ccs_top.toml --only
  slack,electrical,clocks,corners,parasitics -j 6``: all five pass (slack 36 of 36, clocks 16 of 16,
  electrical 13 of 13); setup +16.1 ps at SS, hold +8.0 ps at FF.
* Flat timing, function at SS alone first: CHECK PASS, worst +6.4 ps (inside the pipes, the pipe's
  own margin); into ``u_pipe3`` +32.1 ps where it read -2.5 ps without the step.
* Flat timing, all six runs: CHECK PASS, worst +6.4 ps (function at SS; at TT +12.2, at FF +8.0;
  shift at SS, TT, FF +18.2, +12.2, +8.0 ps). The first flat pass on a layout built from this
  project's flow, though on a trial top, not a clean build.

Not run on this trial: drc, lvs, equivalence and the rest of sign-off, revision B, and the other own
checks. Next: put the step into the top's ECO as a setting of the top, with this record as its reason,
and rebuild.
