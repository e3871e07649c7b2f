Vyatka-CCS hand-off views
=========================

Vyatka-CCS reaches chip integration as two hardened levels in two revisions.
``ccs_pipe`` is the pipe partition, placed four times as ``u_pipe0`` to
``u_pipe3``, and ``ccs_top`` is the block that holds those four copies and the
top band. Revision A is built from the frozen RTL through the whole flow.
Revision B is a metal-only ECO of revision A's final databases, made by
``flow/eco_b_pipe.tcl`` and ``flow/eco_b_top.tcl``. Each revision and level
gets its own set of views, written from that level's final database. You read
the top's views for the block as a whole, and the pipe's views of the same
revision wherever the top's netlist or parasitics reach into a pipe.


Building the views
------------------

The targets build each level to GDS through the flow first if its final
database is missing or out of date, revision B after revision A. Run::

    make handoff              # both revisions, both levels
    make handoff-a            # revision A, pipe and top
    make handoff-b            # revision B, pipe and top
    make handoff-b-pipe       # one level of one revision (also -a-pipe, -a-top, -b-top)

The files go to ``build/handoff/rev_a/<level>/`` and
``build/handoff/rev_b/<level>/`` under the same names, and each OpenROAD
session writes its log to ``build/handoff/work/rev_<revision>/``. Every file
is made from real inputs (the final database, the finish stage's GDS and the
SDC files) and from a content stamp of ``flow/views.tcl``,
``flow/platform.tcl`` and the functional SDC, so a second run redoes nothing.
When a level's files are complete, the target prints one line for each with
its size and a count of the header it must hold, and fails on a file that is
missing, empty or lacks that header.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Final database
     - Made by
   * - ``ccs_pipe``, A
     - ``build/ccs_pipe/6_final.odb``
     - ``make final-pipe``, from the pipe's third ECO round
   * - ``ccs_top``, A
     - ``build/ccs_top/6_final.odb``
     - ``make final-top``, around revision A's pipe views
   * - ``ccs_pipe``, B
     - ``build/rev_b/ccs_pipe/6_final.odb``
     - ``make final-b-pipe``: the pipe's ECO on revision A's final pipe, then
       the finish stage with revision A's fill kept
   * - ``ccs_top``, B
     - ``build/rev_b/ccs_top/6_final.odb``
     - ``make final-b-top``: the top's ECO on revision A's final top, then the
       finish stage with revision B's pipe views and GDS

Revision B's finish writes the same files as revision A's (database, DEF,
netlist, SPEF, GDS and a routed picture). Revision B's pipe views for its top
(``make views-b-pipe``, in ``build/rev_b/ccs_pipe/views/``) are written as
revision A's are, one corner to a session, from the SDC without its driving
cells. The top's database carries revision A's pipe abstract, so the top's
ECO stops unless revision B's pipe LEF equals revision A's byte for byte.

.. list-table::
   :header-rows: 1

   * - Make variable
     - Default
     - Meaning
   * - ``HANDOFF_FROM_a_ccs_pipe``, ``HANDOFF_FROM_a_ccs_top``
     - ``build/ccs_pipe``, ``build/ccs_top``
     - folder that holds revision A's database and ``6_final.gds``
   * - ``HANDOFF_FROM_b_ccs_pipe``, ``HANDOFF_FROM_b_ccs_top``
     - ``build/rev_b/ccs_pipe``, ``build/rev_b/ccs_top``
     - the same for revision B
   * - ``HANDOFF_STAGE``
     - ``6_final``
     - database stage the views are written from
   * - ``HANDOFF_THREADS``
     - 4
     - OpenROAD threads for each session


Delivered files
---------------

Each of the four folders ``rev_a/ccs_pipe``, ``rev_a/ccs_top``,
``rev_b/ccs_pipe`` and ``rev_b/ccs_top`` holds eleven files, named after the
level (``ccs_pipe`` below).

.. list-table::
   :header-rows: 1

   * - File
     - Corner
   * - ``ccs_pipe.gds``, ``ccs_pipe.lef``, ``ccs_pipe.v``
     - all
   * - ``ccs_pipe_slow.lib``, ``ccs_pipe_slow.spef``
     - SS, 0.63 V, 100 C
   * - ``ccs_pipe_typical.lib``, ``ccs_pipe_typical.spef``
     - TT, 0.70 V, 25 C
   * - ``ccs_pipe_fast.lib``, ``ccs_pipe_fast.spef``
     - FF, 0.77 V, 0 C
   * - ``ccs_pipe_func.sdc``, ``ccs_pipe_shift.sdc``
     - all

The SDC files are the same in both revisions, because revision B changes no
port, clock or mode.


What each view holds
--------------------

GDS
   The finish stage's stream, copied. The top's GDS holds the pipe's layout
   in each of the four places. The fakeram and fakeregfile cells are empty,
   because the kit ships no layout for them, so you must treat them as black
   boxes in any check of the merged layout.

LEF
   An abstract from ``write_abstract_lef -bloat_occupied_layers``, so every
   layer that the level uses is blocked over its whole area. The pipe's
   supply pins are on M6 and the top's on M9.

Netlist
   Verilog from ``write_verilog``, without the masters that have no signal
   pins (taps, fillers and decaps). The top's netlist instantiates
   ``ccs_pipe`` and the SRAM macros as modules that it does not define, so
   read it with the pipe's netlist.

Liberty
   A timing model from ``write_timing_model`` in the functional mode, with
   the clock tree propagated and the parasitics extracted. Each corner is
   written in an OpenROAD session with only that corner loaded, because with
   several corners loaded the fast model gets the slow clock-to-output. The
   SDC is read with ``set_driving_cell`` ignored, because
   ``write_timing_model`` would otherwise count the driver's delay into every
   arc, and the session stops if a clock port still has an input slew. The
   model has scalar setup and hold checks at each input and delay tables at
   each output. It carries no OCV derate, since ``write_timing_model`` sets
   the SDC's derates aside, so the level that reads it applies its own. The
   top's models are written with the pipe's hand-off Liberty of the same
   corner.

SPEF
   ``extract_parasitics`` with the kit's ``rcx_patterns.rules``, written in
   the same session as that corner's Liberty. The rules hold one corner, so
   the three files carry the same values. Each covers the level's own nets
   only. The top's SPEF treats the pipes as blocks, so for flat timing you
   read the pipe's SPEF once for each copy (``read_spef -path u_pipe0`` and
   so on).

SDC
   ``constraints/<level>_func.sdc`` and ``constraints/<level>_shift.sdc`` as
   the level was signed off with. Note that both source
   ``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` sets every port delay
   from the mean clock arrival at the registers, so they can only be read
   where that file is installed.

The pipe's LEF and Liberty must be the views that the top of the same
revision was built against: ``build/ccs_pipe/views/`` (``make views-pipe``)
for revision A and ``build/rev_b/ccs_pipe/views/`` (``make views-b-pipe``)
for revision B. The pipe's hand-off target writes its own and compares each
with that copy byte for byte (``cmp``), and it fails on any difference.


Sign-off before hand-off
------------------------

``make signoff`` builds both revisions of every level to GDS through the
flow's own targets (``final-pipe``, ``views-pipe``, ``skew-pipe``,
``final-top`` and ``skew-top``, then ``final-b-pipe``, ``views-b-pipe`` and
``final-b-top``, and revision B's synthesis of each level for the
equivalence proofs), and runs each of these as a target of its own, which
starts as soon as the layouts that it reads exist, so that ``make -j`` runs
them side by side:

#. ``signoff-ccs_pipe``: ``signoff run signoff/ccs_pipe.toml --record`` into
   ``build/signoff/ccs_pipe``, and the same for ``ccs_top``, ``ccs_pipe_b``
   and ``ccs_top_b``
#. the project's own checks, as described in Project checks:
   ``signoff-slvt``, ``signoff-spares``, ``signoff-power_ratio`` (TT, then SS
   and FF), ``signoff-port_skew_pipe`` and ``signoff-port_skew_top``,
   ``signoff-fourstate``, the scan shift simulation on each level
   (``signoff-scan_pipe``, ``signoff-scan_top``, key ``scan_shift``) and
   ``signoff-flat_timing``, all on revision A
#. ``signoff-handoff``: ``make handoff``, both revisions

Each ``signoff run`` gets the folders of the build through ``-D``, so a build
folder other than ``build`` is judged where it is. Revision B's
configurations compare their layouts with revision A's final databases in
their ``[frozen]`` tables, and ``ccs_top_b`` is judged with revision B's pipe
views and GDS. Its ``levels`` check finds ``ccs_pipe_b``'s run beside its own
folder.

A ``signoff`` verdict of PASS or OPEN lets the target go on, and any other
verdict or exit code stops it. Revision B's configurations have names of
their own, so a row of ``ccs_pipe`` or ``ccs_top`` in ``signoff/pending`` does
not cover them: each of revision B's misses needs its own row under
``ccs_pipe_b`` or ``ccs_top_b``. An own check that fails stops the target
unless ``signoff/pending`` holds a row under its key, and that row is then
printed. An own check that passes while its row is still there is reported as
``PASS, row stale``. Each target writes its own row of the summary into
``build/signoff/checks/rows/``; at the end ``make signoff`` prints the table
of every step with its result and figure, ``NOT RUN`` for a step that has no
row, into ``build/signoff/checks/summary.txt`` too, and fails if any row is
missing. ``make signoff-summary`` prints the table at any time. With ``make
-k``, the other steps go on when one stops. The logs of the own checks are in
``build/signoff/checks/``.

.. list-table::
   :header-rows: 1

   * - Make variable
     - Default
     - Meaning
   * - ``SIGNOFF_ARGS``
     - ``--record``
     - options of each ``signoff run``
   * - ``SIGNOFF_CORES``
     - 8
     - cores of each ``signoff run``
   * - ``CHECK_THREADS``
     - 4
     - threads of the own checks
   * - ``FLAT_TIMING_CMD``
     - ``sta`` on ``checks/flat_timing.tcl``
     - command line of the flat timing check
   * - ``SIGNOFF_PENDING``
     - ``signoff/pending``
     - list of open items that the own checks are held to
   * - ``SIGNOFF_VERDICTS``
     - ``PASS OPEN``
     - ``signoff`` verdicts that let the target go on

To try the recipe without a whole sign-off run, you can pass
``SIGNOFF_ARGS=--only=lock`` and add PARTIAL to ``SIGNOFF_VERDICTS``. Such a
run signs nothing off.


Checks that stop a target
-------------------------

Each of these was run once on a bad input and stopped as shown. The first
five ran on the clock tree database of run pipe_1902
(``build/backend/pipe_1902/7_cts.odb``).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Message
   * - one corner a session
     - ``CORNERS="ss ff"``
     - ``views: CORNERS must name exactly one corner``
   * - view matches corner
     - ``VIEW=slow CORNERS=ff``
     - ``views: view slow does not match corner ff (fast)``
   * - no driver on a clock port
     - the functional SDC with ``set_input_transition 50 [get_ports clk]``
     - ``views: clock port clk has an input slew of 50.0 ps``
   * - no driver on a clock port
     - ``flow/views.tcl`` with ``set_driving_cell`` left active
     - ``views: clock port clk has an input slew of 101.4 ps``
   * - parasitics only from wires
     - a database without routed wires
     - ``views: ccs_pipe has no routed wires, so there is nothing to extract``
   * - file listing
     - an empty ``ccs_top_fast.spef``, then one without ``*D_NET``
     - ``handoff: FAIL ... ccs_top_fast.spef is missing, empty or has no D_NET``
   * - revision B's pipe LEF equals revision A's
     - a copy of revision B's pipe LEF with its ``SIZE`` changed (r31)
     - ``cmp``: ``... ccs_pipe.lef differ: byte 164, line 11``, and the top's
       ECO does not start

On the same database, the slow model written with ``set_driving_cell`` active
had its clock-to-output arcs 45 to 47 ps later at the smallest load, and its
hold checks 38 to 42 ps larger, than the model written without it.


Results
-------

Release 1.1's views are those of r44's layouts, written by ``make handoff`` as the last step of r44's
``make signoff`` (all 44 files). Release 1.0's views are those of r38's layouts (SIGNOFF PASS at all four
configurations, the last in a run of its own; r38 and r40 records). Neither release is signed off: in
both runs the project's own idle power and flat timing checks failed, and the RTL of both has the
two faults mended at ``ae5ad3a`` (a ``VOTE_SELECT`` read that waits without bound under load, and the
per-pipe reset registers merged in synthesis). r38's ``make signoff`` did not reach ``make handoff`` (revision
B's top's sign-off was stopped by the out-of-memory killer), so ``make handoff`` was run on r38's build
folder after r40, from 17:05 UTC, with every layout stage's output marked up to date (``make -o``) so
that nothing was rebuilt. It wrote all 44 files (exit 0); every header check passed and each pipe view
equalled the one in the build folder. The pipe's views in that folder had been written again from the
same databases by the same script at 17:03 (a first attempt without the ``-o`` marks, stopped when it
began to redo revision B's pipe ECO, whose output files were left as they were), so the equality with
the views that r38's top was built with rests on the script repeating, as it did in r35. Revision A's
pipe SPEF has 48,136 nets and the top's 28,514; revision B's 48,138 and 28,527. The views sessions read
the SDC before their extraction, so the top's printed slack is not sign-off's (below).

``make signoff`` of r35 (a clean clone of ``9fb6579``, an empty build folder) ran ``make handoff``
as its last step, from 02:40 to 02:53 UTC, and wrote all 44 files from r35's layouts of both
revisions. Every header check passed, and each pipe view equalled the one that its revision's top was
built with. None of r35's four layouts passed sign-off (r35 record), so these are not views of a
signed-off block; the views of record will be those of the first ``make signoff`` that passes.

.. list-table::
   :header-rows: 1

   * - Files
     - Revision A
     - Revision B
   * - pipe SPEF (each corner)
     - 48,169 nets
     - 48,171 nets (the two new ECO nets)
   * - top SPEF (each corner)
     - 26,335 nets
     - 26,347 nets (the 12 outputs of the spare gates)
   * - pipe GDS, top GDS
     - 86.1 MB, 192.5 MB
     - 86.1 MB, 192.5 MB
   * - top Liberty at SS, TT, FF (the views session's own figures)
     - setup WNS 23.6, 126.4, 171.7 ps; hold WNS 6.6, 8.6, 2.3 ps
     - setup WNS -0.3, 126.4, 171.7 ps; hold WNS 6.6, 8.7, 2.5 ps
   * - LEF and SDC
     - written
     - equal to revision A's at both levels

The views sessions read the SDC before their extraction, so their printed slack is not sign-off's
(revision A's top: +12.2 ps setup at SS in sign-off); revision B's -0.3 ps at SS equals the setup miss
that revision B's top sign-off found (-0.29 ps, r35 record); the two paths were not compared. r31's hand-off run, on older layouts, wrote the same
44 files.


Limits
------

The models are written with an ideal edge at the clock port, because the
driving cell is left out. The pipes' clock pins at the top see a real slew,
84 to 89 ps at SS on the clock tree database of run top_1917 with placement
estimates. On pipe_1902, a slow model written with 85 ps of input transition
on ``clk`` has its clock-to-output arcs and its hold checks 9 to 12 ps larger
than the delivered one. Timing of the top from the pipe's model therefore
reads hold at the pipe's inputs up to about 12 ps optimistic, and the pipe's
outputs up to about 12 ps early. Flat timing across the hierarchy
(``checks/flat_timing.tcl``) reads both netlists and does not share this
error.

Each output arc holds one clock-to-output table, that of the longest path
(``write_timing_model`` merges the shortest into it). On r38's pipe at FF,
``cand_tag[15]`` read 247.2 ps on the longest path and 236.3 ps on the
shortest, underated, and the model gave 249 ps where flat timing read 224.5 ps
with the early derate of 0.95: the top's sign-off read that output's hold into
``u_merge`` at +12.5 ps and flat timing at -5.5 ps. The top's SDC derates the
pipe models' arcs by 0.90 on the early side (only where a model is read; flat
timing reads the netlists).

Input checks in the models are scalar, so they do not follow the slew at the
pipe's input pins, and the models carry no OCV derate, as described above.
In r38 the top fed ``u_pipe0/scan_in[0]`` at 219.3 ps of slew at SS, the
first buffer inside took 101.1 ps where the model, written at a slew of 0,
allowed about 30, and flat timing read -30.2 ps where the top's session read
+86.7 ps. A trial (T39) that took setup at a slew limit of 60 ps (SS) and
stated it as ``max_transition`` on each input made the top's ECO buffer 217
nets and lost 78 ps of setup on ``floor_count`` into ``u_pipe3``, so it was not
adopted; flat timing remains the guard for the pipes' inputs.
