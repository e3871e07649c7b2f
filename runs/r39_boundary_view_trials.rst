r39: flat timing's misses traced to the pipe's views, and trials on r38's top
=============================================================================

r39 is a set of probes and two trials in scratch folders on the routed databases of r38 (the pipe and
the top built by ``make`` from a clean clone of ``9a8fbcc``, the top's ECO script of ``95481bd``). It
traced the two classes of flat timing miss that r38's hand run of ``checks/flat_timing.tcl`` found, and
the fix that came out of it is ``eb580a9``. No database of record was changed; the trial top is not
built by ``make``.

What flat timing saw in r38
---------------------------

From r38's reports (function mode): at SS three setup misses, all from scan inputs into ``u_pipe0``
(``scan_in[0]`` to ``u_pipe0/cfg_wdata_in[0]_reg/SI`` -30.2 ps, ``scan_in[7]`` -18.9, ``scan_in[6]``
-13.6), and hold misses at TT (-4.0 ps) and FF (-5.5 ps) from ``u_pipe1``'s candidate outputs into
``u_merge.input_data[*]_reg`` (30 endpoints at FF), -1.0 ps from ``u_pipe0`` at SS. The top's own
sign-off of r38 passed these paths (hold into ``u_merge.input_data[204]_reg`` +12.5 ps at FF).

Cause 1: the fast view's clock-to-output is the longest path
-------------------------------------------------------------

A probe session on r38's routed pipe at FF (the view's SPEF, the SDC without driving cells):

.. list-table::
   :header-rows: 1

   * - ``clk`` to ``cand_tag[15]``
     - ps
   * - shortest path, early derate 0.95 (as flat timing reads it)
     - 224.5
   * - shortest path, underated
     - 236.3
   * - longest path, underated
     - 247.2
   * - r38's fast view, table at 1.44 fF
     - 249.1

``write_timing_model`` gave the same tables with the derates set and unset, and keeps one table an arc
(the longest path's): the installed version merges the shortest path into it. The top applies its early
derate (0.95) to that arc, and so read the output about 12 ps later than the flat session, plus a few ps
of slew and load: +12.5 ps at the top against -5.5 ps flat. Fix: the top's SDCs derate the pipe
models' arcs by 0.90 on the early side (0.90 x 249 = 224 ps); the derate is held only where a
``ccs_pipe`` Liberty cell exists, so flat timing, which reads the pipe's netlist, is unchanged.

Cause 2: scan inputs across the die in function mode
----------------------------------------------------

A probe session of r38's top at SS with the pipe's views: ``scan_in[0]`` reaches ``u_pipe0/scan_in[0]``
through ``place5229`` (BUFx2, 97.5 ps) at 219.3 ps of slew, and the top reads +86.7 ps against the
view's scalar setup check (-128.3 ps), written at a slew of 0. Flat timing runs the same path through
the pipe's first buffer (``hold10872``, 101.1 ps at that slew) and reads -30.2 ps. Of the pipes'
1,008 input pins at the top, 80 saw more than 100 ps of slew at SS and 9 more than 200 ps.

The scan ports lie at the north east and pipe 0 in the west. In function mode ``scan_en`` is 0 and
every scan flop selects D, so a scan input carries no data there; the shift mode times its paths (r38's
flat shift setup at SS +3,143 ps). Fix: the top's functional SDC holds ``scan_in[*]`` at a constant
(a false path would leave each chain's first SI pin unconstrained), and ``checks/flat_timing.tcl`` in
function mode traces each scan input's fanout through the flat netlist and fails unless every endpoint
is the SI pin of a scan flop whose SE simulates to 0. Its bad input
``tests/cases/checks/flat/top_scan_leak.v`` (a scan input into a D pin) fails as intended.

T39: views with a slew limit on each input (not adopted)
--------------------------------------------------------

``flow/views.tcl`` was changed in a scratch copy to write each pipe view twice, setup checks at an input
slew of 60, 50 and 40 ps (SS, TT, FF) and hold checks at 0, and to state the limit as ``max_transition``
on each of the 249 data inputs. The slow view's setup checks grew by about 20 ps (``scan_in[0]``: -128.3
to -108.4 ps), hold checks were unchanged. One more ECO round on r38's top (``8_eco3.odb``, 8 threads,
the recipe's settings) with these views, the derate and the scan-input constant:

* ``repair_design`` found 217 slew violations at the pipes' pins and inserted 284 buffers; 417 cells
  were added or resized in all, 4,574 nets rerouted, 0 router violations.
* Flat timing (r38's pipe, the trial top): function at FF passed (hold +2.1 ps); function at SS failed
  at -41.5 ps setup, ``floor_count[19]_reg`` into ``u_pipe3/floor_count_in[19]_reg``, a broadcast to all
  four pipes that the new buffers and its reroute slowed (into ``u_pipe3`` +36.6 ps in r38).

The limit costs setup on the broadcasts when it is repaired on a routed top, and the scan inputs, the
only pins that missed through slew, no longer need it, so the views were left as they were. The scalar
input checks stay a known limit of the views (``doc/handoff.rst``, Limits), with flat timing as the guard.

T39b: the derate and the scan-input constant alone
--------------------------------------------------

The same ECO round on r38's top with r38's pipe views and the SDCs of ``eb580a9``: the repair added or
resized 128 cells by its own count: no slew or setup repair was needed, and ``repair_timing -hold`` found
128 endpoints under the 10 ps margin (the worst ``u_merge.input_data[204]_reg/D`` at +0.1 ps, where r38's
sign-off without the derate read +12.5) and inserted 4 hold buffers; 2,001 nets rerouted, 0 router
violations.

.. list-table::
   :header-rows: 1

   * - Flat timing on the trial top (checks/flat_timing.tcl of eb580a9)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - function SS
     - +16.6
     - +2.7
   * - function TT
     - +135.6
     - +3.1
   * - function FF
     - +199.9
     - +4.6
   * - shift SS
     - +3,150.0
     - +2.7
   * - shift TT
     - +3,845.1
     - +3.1
   * - shift FF
     - +4,268.7
     - +4.6

All six runs pass (0 unconstrained endpoints; in function mode the 49 scan inputs reach 49 SI pins with
SE at 0, and nothing else). ``signoff run signoff/ccs_top.toml --only
sdc,exceptions,constrained,clocks,slack,electrical`` on the trial top with the SDCs of ``eb580a9`` passed
all six (setup +16.9 ps, hold +9.5 ps). The other checks were not run on the trial top.

Open
----

* The fix is in the SDCs and the check, not yet in a database built by ``make``; the next clean build
  is the first that the flow repairs with it.
* The flow repairs in function mode only. With the scan inputs held constant there, the flow no longer
  sees their hold paths into each chain's first flop; on r38's layout the buffers are already in (shift
  hold at FF +4.6 ps flat), but a fresh build may leave a shift-mode hold miss for sign-off to find.
