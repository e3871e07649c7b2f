Vyatka-CCS hand-off views
=========================

Vyatka-CCS reaches chip integration as two hardened levels. ``ccs_pipe`` is
the pipe partition, placed four times as ``u_pipe0`` to ``u_pipe3``, and
``ccs_top`` is the block that holds those four copies and the top band. Each
level gets its own set of views, written from the final database that the
finish stage leaves in ``build/<level>/6_final.odb``. You read the top's views
for the block as a whole, and the pipe's views wherever the top's netlist or
parasitics reach into a pipe.


Building the views
------------------

The targets build each level to GDS through the flow first if its final
database is missing or out of date. Run::

    make handoff            # both levels
    make handoff-pipe       # ccs_pipe only
    make handoff-top        # ccs_top only, after the pipe's views

The files go to ``build/handoff/<level>/``, and each OpenROAD session writes
its log to ``build/handoff/work/``. Every file is made from real inputs (the
final database, the finish stage's GDS and the SDC files) and from a content
stamp of ``flow/views.tcl``, ``flow/platform.tcl`` and the functional SDC, so
a second run redoes nothing. When the files are complete, the target prints
one line for each with its size and a count of the header it must hold, and
fails on a file that is missing, empty or lacks that header.

.. list-table::
   :header-rows: 1

   * - Make variable
     - Default
     - Meaning
   * - ``HANDOFF_FROM_ccs_pipe``, ``HANDOFF_FROM_ccs_top``
     - ``build/ccs_pipe``, ``build/ccs_top``
     - folder that holds the level's database and ``6_final.gds``
   * - ``HANDOFF_STAGE``
     - ``6_final``
     - database stage the views are written from
   * - ``HANDOFF_THREADS``
     - 4
     - OpenROAD threads for each session


Delivered files
---------------

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - Level
     - Corner
     - Made by
   * - ``ccs_pipe/ccs_pipe.gds``
     - ``ccs_pipe``
     - all
     - ``make handoff-pipe``
   * - ``ccs_pipe/ccs_pipe.lef``
     - ``ccs_pipe``
     - all
     - ``make handoff-pipe``
   * - ``ccs_pipe/ccs_pipe.v``
     - ``ccs_pipe``
     - all
     - ``make handoff-pipe``
   * - ``ccs_pipe/ccs_pipe_slow.lib``
     - ``ccs_pipe``
     - SS, 0.63 V, 100 C
     - ``make handoff-pipe``
   * - ``ccs_pipe/ccs_pipe_typical.lib``
     - ``ccs_pipe``
     - TT, 0.70 V, 25 C
     - ``make handoff-pipe``
   * - ``ccs_pipe/ccs_pipe_fast.lib``
     - ``ccs_pipe``
     - FF, 0.77 V, 0 C
     - ``make handoff-pipe``
   * - ``ccs_pipe/ccs_pipe_slow.spef``
     - ``ccs_pipe``
     - SS
     - ``make handoff-pipe``
   * - ``ccs_pipe/ccs_pipe_typical.spef``
     - ``ccs_pipe``
     - TT
     - ``make handoff-pipe``
   * - ``ccs_pipe/ccs_pipe_fast.spef``
     - ``ccs_pipe``
     - FF
     - ``make handoff-pipe``
   * - ``ccs_pipe/ccs_pipe_func.sdc``
     - ``ccs_pipe``
     - all
     - ``make handoff-pipe``
   * - ``ccs_pipe/ccs_pipe_shift.sdc``
     - ``ccs_pipe``
     - all
     - ``make handoff-pipe``
   * - ``ccs_top/ccs_top.gds``
     - ``ccs_top``
     - all
     - ``make handoff-top``
   * - ``ccs_top/ccs_top.lef``
     - ``ccs_top``
     - all
     - ``make handoff-top``
   * - ``ccs_top/ccs_top.v``
     - ``ccs_top``
     - all
     - ``make handoff-top``
   * - ``ccs_top/ccs_top_slow.lib``
     - ``ccs_top``
     - SS, 0.63 V, 100 C
     - ``make handoff-top``
   * - ``ccs_top/ccs_top_typical.lib``
     - ``ccs_top``
     - TT, 0.70 V, 25 C
     - ``make handoff-top``
   * - ``ccs_top/ccs_top_fast.lib``
     - ``ccs_top``
     - FF, 0.77 V, 0 C
     - ``make handoff-top``
   * - ``ccs_top/ccs_top_slow.spef``
     - ``ccs_top``
     - SS
     - ``make handoff-top``
   * - ``ccs_top/ccs_top_typical.spef``
     - ``ccs_top``
     - TT
     - ``make handoff-top``
   * - ``ccs_top/ccs_top_fast.spef``
     - ``ccs_top``
     - FF
     - ``make handoff-top``
   * - ``ccs_top/ccs_top_func.sdc``
     - ``ccs_top``
     - all
     - ``make handoff-top``
   * - ``ccs_top/ccs_top_shift.sdc``
     - ``ccs_top``
     - all
     - ``make handoff-top``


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

The pipe's LEF and Liberty must be the views that the top was built against,
which ``make views-pipe`` writes to ``build/ccs_pipe/views/``. The
``handoff-pipe`` target writes its own and compares each with that copy byte
for byte (``cmp``), and it fails on any difference.


Sign-off before hand-off
------------------------

``make signoff`` builds every level to GDS through the flow's own targets
(``final-pipe``, ``views-pipe``, ``skew-pipe``, ``final-top``, ``skew-top``),
then runs in this order:

#. ``signoff run signoff/ccs_pipe.toml --record`` into ``build/signoff/ccs_pipe``
#. the same for ``ccs_top``
#. the project's own checks, as described in Project checks: ``slvt``,
   ``spares``, ``power_ratio``, ``port_skew`` on each level, ``fourstate``,
   the scan shift simulation on each level (key ``scan_shift``) and
   ``checks/flat_timing.tcl`` (key ``flat_timing``)
#. ``make handoff``

A ``signoff`` verdict of PASS or OPEN lets the target go on, and any other
verdict or exit code stops it. An own check that fails stops the target unless
``signoff/pending`` holds a row under its key, and that row is then printed.
An own check that passes while its row is still there is reported as
``PASS, row stale``. At the end, and wherever the target stops, it prints a
table of every step with its result and figure. The logs of the own checks
and that table are in ``build/signoff/checks/``.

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

On the same database, the slow model written with ``set_driving_cell`` active
had its clock-to-output arcs 45 to 47 ps later at the smallest load, and its
hold checks 38 to 42 ps larger, than the model written without it.


Results so far
--------------

No level has been finished yet, so no complete set has been built from
``6_final.odb``. The targets were run with the make variables pointed at
trial databases in a scratch folder: the clock tree databases of runs
pipe_1902 and top_1917 (``7_cts.odb``), and the detailed route of top_1917
(``build/backend/fb_top/8_route.odb``, 0 violations left by the router).
Neither trial has a GDS, so the kit's cell library GDS stood in for the copy
and its header check.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - pipe_1902, ``7_cts.odb``
     - LEF, netlist and SDC written. The LEF and the three Liberty models
       equal those in ``build/backend/pipe_1902/views_cts``. The netlist
       leaves out 30 physical-only masters. The Liberty and SPEF step stops,
       as it must, because the database has no wires.
   * - top_1917, ``8_route.odb``
     - LEF, netlist, three Liberty models and three SPEF files written
       (27,532 nets each), with the pipe models of pipe_1902 in place of a
       routed pipe's. The SPEF files differ only in their ``*DATE`` line.
       ``irq`` has a clock-to-output of 573.5 ps at SS, 411.3 ps at TT and
       316.7 ps at FF at the smallest load. A second ``make handoff-top``
       redid nothing, also after ``flow/views.tcl`` was touched.

The ``cmp`` against the top's pipe views has not yet failed on a real
difference, and the pipe's Liberty and SPEF have not yet been written from a
routed pipe.

``make signoff`` was rehearsed on the clock tree databases of pipe_1902 and
top_1917 with ``SIGNOFF_ARGS=--only=lock`` and PARTIAL allowed, and with a
copy of the pending list that also held a row for ``spares``. Every step ran,
in 10 minutes, and the table ended as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - ``signoff`` on each level
     - PARTIAL
     - lock passed, nothing else run
   * - slvt
     - PASS
     - 11.46%
   * - spares
     - FAIL, pending
     - pipe 2.76% and top 2.54% of cell area, below 3%
   * - power_ratio
     - FAIL, pending
     - no ``6_final.v`` in the trial folders
   * - port_skew, each level
     - FAIL, pending
     - no ``6_final.spef`` in the trial folders
   * - fourstate
     - PASS
     - no unknown control output
   * - scan_shift
     - PASS, row stale
     - pipe 10 chains, top 9 chains
   * - flat_timing
     - FAIL, pending
     - no final netlist to read
   * - handoff
     - PASS
     - 22 files, with stand-in Liberty and SPEF for the unrouted trials

The stops were seen too. With the default verdicts, the PARTIAL verdict
stopped the target after the pipe's run, with the real pending list the
``spares`` failure stopped it, and ``SIGNOFF_ARGS=--only=nosuch`` stopped it
at the pipe's run with ``SIGNOFF ERROR`` and exit 2.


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

Input checks in the models are scalar, so they do not follow the slew at the
pipe's input pins, and the models carry no OCV derate, as described above.
