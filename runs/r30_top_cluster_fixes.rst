r30: the top with the strip clusters, chain ends and spare flops fixed
======================================================================

r30 is the top built by ``make final-top skew-top`` at ``ddb555e`` around r28's pipe (r23's routed
pipe before its ECO, its views and insertion marked old with ``make -o``), with r28's synthesis. The
flow changes came from a top trial built to the tree and a global route (build folder ``hb``).

Causes and fixes
----------------

* Strip clusters below the band were split by count alone, so one BUFx8 fed 11 registers over
  106.9 um. They are now bounded by 16 registers and 20 um, fed from a trunk buffer every 50 um and
  sized on their slew.
* Scan chains ended on the first stage of a crossing and on late gated leaves. The stitcher now finds
  first stages from the design and starts and ends chains on the clock ports' own nets, and the tree
  balances the first and last flops as port registers.
* Spare flops hung on gated leaves, and one of them left equivalence undecided in r28. Spare flops now
  take a port's own clock net, and spares are sized for 3.3% of the final cell area.
* Hold repair at the tree and at global route was allowed to break setup and put hold buffers ahead of
  ``request_addr[3]_reg``'s inverter. At the top it now keeps 10 ps of setup slack, in the ECO too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - r30
   * - Setup after the tree's repair (SS)
     - -56.2 ps
     - -12.3 ps
   * - Global route after repair, setup / hold at FF
     - -
     - -3.7 / -0.7 ps
   * - Routed, before the ECO, setup / hold at FF
     - -35.6 / -11.9 ps
     - -19.1 / -17.9 ps
   * - After two ECO rounds (flow), setup / hold at FF
     - -21.1 / +4.6 ps
     - +5.4 / +4.7 ps
   * - Routed clk skew at SS
     - 109.7 ps
     - 164.3 ps
   * - Spares (checks/spares.py)
     - 2.92%
     - 3.20%
   * - Scan shift, top chains
     - 8 of 9
     - 9 of 9
   * - Port skew, SS / FF (checks/port_skew.tcl)
     - 24.3 / 19.9 ps
     - 9.9 / 14.7 ps
   * - SLVT share
     - 11.54%
     - 10.89%

The detailed route was clean after its passes, and both ECO rounds routed the dropped nets again with
0 violations. The sign-off run of r30 was made without ``drc``, ``mutants`` and ``coverage`` for lack
of time; its figures are in the README. Its skew is worse than r28's, from the west column's strip,
whose drop hangs 90 um from its buffer; that is left open.

Not run on r30: drc, flat timing on the pair (a run was started; its log went with the replaced machine
before its result was read), idle power, and the pipe of
record (r29) under this top.
