r28: the top's tree fed strip by strip below the band, routed clean
===================================================================

The top of r23 reached global route with its clk registers spread over 211.5 ps at SS, and the
snapshot's shadow registers were clocked 85 ps after the merge unit's list registers that feed them.
Its hold repair at global route met 2,178 endpoints at up to -106.4 ps and was stopped after 65
minutes. This run finds the cause, changes how the tree reaches the sinks below the band, and routes
the top by ``make`` around the pipe's views.

Cause
-----

A script of the run read r23's ``7_cts.odb``, timed every register on the placement estimate, routed
globally with the route stage's layers and RC, and timed them again. The snapshot's 1,773 registers
moved by 122.0 ps, the merge unit's 1,108 by 21.7 ps and the register file's by 22.4 ps. The clock
path to ``u_snapshot.shadow_entry[0]_reg`` shows where (SS, ps)::

    stage                                   estimate   global route
    clkbuf_1_0_1_clk/Y (BUFx12f)               20.1        18.0
    wire6621/Y (BUFx6f)                        40.1       132.5
    u_snapshot.u_shadow_gate.u_icg/GCLK        32.6        37.6
    u_snapshot.shadow_entry[0]_reg/CLK       1433.1      1559.7

``clkbuf_1_0_1_clk`` stood in the channel between pipes 1 and 2 (266.2, 132.3 um) and drove a
repeater in the channel beside pipe 0 (150.6, 132.6 um), 116 um across pipe 1. The estimate takes
that straight line. The router cannot, since the top may not route below M7 over a pipe and M7 runs
vertically, so the wire went up into the band and back. The tree builder placed branch buffers in the
channels because sinks on gated nets (the snapshot's writer, shadow and read registers, the merge
unit's list registers) lay in the west column and in the channel beside pipe 0. Only registers that
hang straight from a clock port had been taken off the tree, so 187 sinks left it in r23 and 704 do
now.

Fix
---

``flow/cts.tcl`` (``0f96092``) takes every clock sink below the band off the tree before it is built:
registers on port and gated nets, and macro clock pins. The tree is then built inside the band. The
sinks are fed strip by strip (the west column, each channel and the east edge). A drop buffer at the
strip's head in the band hangs from two levels above the leaf nearest the head, because the drop and
its clusters add two levels of their own; a gate whose sinks all lie below the band drives its strip
itself. The sinks of a strip are clustered 16 to a BUFx8, and a strip that comes out more than 20 ps
early gets delay cells ahead of its drop. Fed from leaves, the strips of a trial came 57 to 82 ps after
the mean, and with the drop moved up and down in the same session the estimator stopped with
EST-0104, so the level is fixed when the drop is made.

The same script on the trial tree (r23's ``6_scan.odb`` with the new ``cts.tcl``): the snapshot's
registers moved by 30.2 ps from estimate to global route, the merge unit's by 16.7 ps and the register
file's by 20.5 ps, and no register moved by more than 37.4 ps.

Run
---

The top was built with ``make route-top`` at ``0f96092`` in a folder that held the routed pipe of r23
before its ECO (its views, GDS and insertion, which ``make -o`` kept from being rebuilt). The two ECO
rounds (``flow/eco.tcl`` of ``59327c8``, 8 threads) and the finish were run by hand with the settings
of the make rules, since ``make final-top`` in that folder began to rebuild the top's floorplan
(stopped in its power grid stage; ``2_floorplan.odb`` was written again from the same inputs, and
nothing after it). Thread counts are the committed ones. The committed flow now finishes the top from
the second ECO round (``FINISH_FROM_ccs_top = 8_eco2``).

.. list-table::
   :header-rows: 1

   * - Stage
     - r23 top
     - r28 top
   * - clk skew at the tree, SS (estimate)
     - 211.5 ps (449.0 to 660.5)
     - 124.7 ps (464.6 to 589.3)
   * - after the tree's repair, setup / hold at FF
     - -65.7 / +2.6 ps
     - -56.2 / -5.8 ps
   * - global route before repair, setup / hold at FF / hold at SS
     - -161.4 / -106.4 / -87.2 ps
     - -115.0 / -13.0 / -31.0 ps
   * - global route after repair
     - stopped after 65 min
     - -58.3 / -3.8 / -7.8 ps, no overflow
   * - detailed route
     - not reached
     - 0 violations after 8 passes (33 min, 8 threads)
   * - extracted, setup at SS / hold at FF / hold at SS
     - -
     - -35.6 ps (TNS -96.4) / -11.9 ps / -11.5 ps
   * - first ECO round (138 cells, 3,930 nets rerouted, 0 violations)
     - -
     - -43.9 ps / +0.3 ps / +4.9 ps
   * - second ECO round (53 cells, 1,649 nets rerouted, 0 violations)
     - -
     - -21.1 ps (TNS -29.8) / +4.6 ps / +16.9 ps

The pipes' registers were within 10.8 ps of the top's clk registers at SS and 23.3 ps at FF after the
tree, and axi_clk within 7.7 ps. The history memories' clock pins stay late (+105.4 and +76.5 ps at
SS).

The worst routed setup path runs from ``request_addr[3]_reg`` (axi_clk) through four hold buffers to
``response_rdata[9]_reg`` (clk); axi_clk reaches its registers through a chain of 19 BUFx2 delay cells
that give it clk's insertion. The worst setup at global route was a scan input of pipe 0 in the
function mode (``scan_in[7]``, 108 ps of wire at the top).

The first ECO round met hold but added a fifth and sixth hold buffer in series on the QN net of
``request_addr[3]_reg``, which also starts the setup-critical read path, so setup fell from -35.6 to
-43.9 ps; the second round brought it to -21.1 ps.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/ccs_top.toml`` on the finished top, with the views of the same pipe
(``-D pipe_dir``), recorded in ``runs/signoff.csv``::

    OPEN  slack        32 of 36 items passed
          fail setup/func/SS: -0.021059 ns, request_addr[3]_reg/QN to response_rdata[8]_reg/D; 2 of 11707 endpoints miss
          fail output_setup/func/SS: -0.005567 ns, u_pipe0/scan_out[5] to scan_out[5]
          fail hold/func/FF: -0.000837 ns, time_base[0] to time_base_q[0]_reg/D
    OPEN  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.055785 ns (at most 0.04715), cfg_wdata[108]_reg/CLK
          fail slew/func/TT: 115.07 ps (at most 60), u_merge.input_data[196]_reg/CLK; 23 of 5313 pins over
    ERROR equiv        5 of 6 items passed
          error registers: 1 of 5241 registers' next states are undecided: spare_grid84_flop
    FAIL  drc / ir / routing / lvs / macros / electrical: nothing fails under the pending row: remove the row
          note (drc): the deck ran on 240 of the die's 1196 windows
    OPEN  levels       ccs_pipe: no run of its own has judged this GDS
    SIGNOFF FAIL ccs_top (not signed off): 19 passed; failed: equiv, macros, routing, ir, drc, lvs, electrical; open: slack, clocks, levels

The VDD and VSS drops, the routing and LVS shorts, the DRC markers inside the pipes and the macro
views of r17 are gone, and no slew, capacitance or fanout limit is broken; their rows were removed.
The undecided spare flop hangs on a leaf of clock gate ``_14146_``'s tree, with its scan input from
another spare; why its next state is undecided has not been read. The run took 85 minutes, most of
it in the deck. The check results of the
project's own scripts on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``checks/port_skew.tcl`` at SS
     - PASS, pipes 15.2 to 24.3 ps ahead of the top's clk registers, axi_clk 12.1 ps ahead
   * - ``checks/port_skew.tcl`` at FF
     - PASS, pipes -6.1 to +4.8 ps, axi_clk 19.9 ps ahead
   * - ``checks/slvt.py``
     - PASS, top 11.54%
   * - ``checks/spares.py``
     - FAIL, top 2.92% of cell area against 3%
   * - ``tests/scan/run.py`` on the top
     - FAIL, 8 of 9 chains; chain 47 ends on ``cfg_wdata[108]_reg``, the first stage of a crossing
   * - ``checks/flat_timing.tcl``, function mode at SS
     - FAIL, setup -52.0 ps inside the pipes (r23's pipe before its ECO), hold -32.8 ps inside the top,
       across the boundaries setup -38.9 ps and hold -16.0 ps
   * - ``checks/flat_timing.tcl``, function mode at TT
     - FAIL, setup +85.7 ps, hold -18.4 ps, across the boundaries hold -13.8 ps

``checks/power_ratio.py`` on the same netlists and SPEF, at TT over one 65,536-cycle sweep period:
the block idles at 21.64% of its full load against 15% (r17: 22.04%), a pipe alone at 18.65% and the
top's own cells at 51.43%. SS and FF were not run.

What is left
------------

The setup miss is a hold and setup conflict on one axi_clk register's net, and the clock slew misses
are strip clusters of 16 registers spread along a channel; clusters by distance rather than by count,
and hold buffers placed after the fan-out, are the next changes. The spares fell under 3% because the
drops, clusters and ECO rounds add cells after placement, and the stitcher has to keep the crossing's
first stage off a chain's end. Flat hold inside the top (-32.8 ps at SS) is worse than the top's own
hold at sign-off (+16.9 ps at SS by the flow), which has to be read path by path.
