r41: the top rebuilt by make with the SDCs of eb580a9, around r38's pipe
=========================================================================

r41 rebuilt the top by ``make`` at ``255aebb`` (the SDCs of ``eb580a9``, the ECO retry of ``255aebb``)
around r38's routed pipe, to see the flat timing fix of r39 in a layout that the flow repairs with it.
The folder held copies of r38's pipe and stamps; the pipe's ECO databases were marked up to date
(``make -o``), so the pipe was finished again from r38's ``8_eco3.odb`` (same figures as r38: +13.2 ps
setup, +7.6 ps hold) and the top was built from global placement::

    make -j2 -o build/ccs_pipe/8_eco.odb -o build/ccs_pipe/8_eco2.odb -o build/ccs_pipe/8_eco3.odb \
        final-top skew-top                  # 16:59:39 to 18:44:51 UTC, exit 0

It is a trial of the top alone, not a clean build.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - placed
     - -26.6
     - -40.3
   * - tree, after repair
     - +1.2
     - +4.7
   * - global route, after repair
     - -24.0
     - +5.1
   * - detailed route, 0 violations, extracted (read by ECO round 1)
     - -10.2
     - -2.4
   * - round 1: 389 cells, 7,396 nets; one DRT-1231 retry (read by round 2)
     - +8.6
     - -5.0
   * - round 2: 473 cells, 8,950 nets (read by round 3)
     - +20.7
     - -8.4
   * - round 3: 1,089 cells, 13,223 nets (the finish's reading, SDC before extraction)
     - -1.6
     - -1.7

Each round repaired hold under the 10 ps margin and found more below it in the next round's reading;
round 3 added three times the cells of round 1.

Sign-off and flat timing
------------------------

``signoff run signoff/ccs_top.toml --only slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics -j 4``
(the rest not run): slack, corners, parasitics, sdc, constrained and exceptions pass (setup +19.8 ps at
SS, hold +2.8 ps at FF); two fail:

* electrical: slew on 9 to 13 pins in each mode and corner, worst ``spare_status_0_flop/SI`` 1.156 ns
  and ``u_snapshot.last_rank_reg/SI`` 1.089 ns at SS against 0.32 ns, and ``port_buffers``: 40 ports
  meet logic with no buffer (``scan_in[0]``, ``scan_in[10]`` and the rest). The functional SDC held the
  scan inputs at a constant in the flow's sessions too, and ``buffer_ports`` skips an input under case
  analysis (``signoff help closing`` names this trap) while repair leaves a constant net alone. Fixed in
  ``e212606``: flow sessions read only a setup false path from the scan inputs; not yet run in a build.
* clocks: 80.1 ps of slew at TT on ``spare_grid54_flop/CLK`` and 3 more pins against 60 ps; not traced.

``checks/flat_timing.tcl`` (six runs, r41's netlists and SPEF): 5 of 6 pass. Hold passes in every run
(worst +2.8 ps at FF), so the views' derate did its part in a repaired layout. Function at SS fails on
one setup path, ``core_rst_n_reg`` into ``u_pipe3/reset_n_reg``, -12.0 ps: the reset broadcast into a
pipe, the class of the views' scalar input checks (r39), which the top's own slack reads as met. In
function mode the 49 scan inputs reach 49 SI pins with SE at 0, and nothing else.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - function SS
     - FAIL, setup -12.0 ps (into ``u_pipe3``), hold +5.5 ps
   * - function TT, FF
     - PASS (+9.0 ps, +2.8 ps)
   * - shift SS, TT, FF
     - PASS (+5.5, +9.0, +2.8 ps)
