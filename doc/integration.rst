Vyatka-CCS integration notes
============================

Vyatka-CCS is delivered as one hard block, ``ccs_top``, 514.9 um by 222.5 um.
It holds four copies of the hardened pipe partition ``ccs_pipe`` and the top
band, and it uses ASAP7 metal up to M9. It takes the four egress pipes'
dequeue descriptors on its south edge and serves software over AXI4-Lite on
its north edge. The ports and registers are given in Vyatka-CCS interface, and
the behaviour behind them in Vyatka-CCS specification.

Two steppings ship. Revision B is a metal-only change of revision A, so both
have the same outline, pins, placement, clock tree and front-end layers. You
can place either in the same spot of the chip floorplan.


What you receive
----------------

``make handoff`` writes one folder for each revision and level, and
Vyatka-CCS hand-off views says how each file is made.

.. list-table::
   :header-rows: 1

   * - Folder
     - Content
   * - ``handoff/rev_a/ccs_top``, ``handoff/rev_b/ccs_top``
     - the block: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and
       the functional and shift SDC
   * - ``handoff/rev_a/ccs_pipe``, ``handoff/rev_b/ccs_pipe``
     - the pipe that the block holds, with the same set of views

You place the block from its LEF and its GDS. The pipe's views are needed
only where you time or check across the hierarchy: the top's netlist
instantiates ``ccs_pipe`` and the SRAM macros as modules that it does not
define, and the top's SPEF covers the top's own nets. For flat timing you read
the pipe's netlist, and its SPEF once for each copy (``read_spef -path
u_pipe0`` and so on). You must take the pipe's views from the same revision
folder as the top's.


The pipe's abstract and timing views
------------------------------------

The pipe's LEF blocks every layer that the pipe uses (M1 to M6) over its whole
area, so nothing of the top routes through a pipe below M7. Its supply pins
are its M6 straps. Revision B's pipe LEF is byte for byte revision A's, and
the flow stops if it is not, because revision B's top reuses revision A's
database.

The pipe's Liberty models are written one corner to a session, in the
functional mode, with the tree propagated and the wires extracted. The SDC is
read without its driving cells, so the clock pin is modelled with an ideal
edge. At the top the pipes' clock pins saw 84 to 89 ps of slew at SS on the clock
tree of trial top_1917 (placement estimates), so timing from the models reads hold at the pipe's inputs and the
pipe's output arrivals up to about 12 ps optimistic. The models carry no OCV
derate. ``write_timing_model`` also keeps one clock-to-output table an arc, that
of the longest path, so a fast model gives hold at the level above too late: on
r38's pipe at FF the model gave ``cand_tag[15]`` 249 ps where flat timing read
224.5 ps with the early derate. The top's SDC therefore derates the pipe
models' arcs by 0.90 on the early side, in place of 0.95 (trial T39b). The
project's flat timing check reads both netlists and does not share these
errors.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Source
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - chip clock
   * - ``axi_clk``
     - 1.886 ns (530 MHz)
     - 10 ns
     - ``clk`` divided by two in the chip's clock controller

You must deliver ``axi_clk`` at the block's pin as ``clk`` divided by two,
with its rising edges aligned to those of ``clk`` at the pins. The block
times every transfer between the two as a synchronous single-period path and
has no synchronizer, so the two clocks must never be treated as asynchronous
at the chip level. Skew between the two pins is allowed within the slack
between the two clocks. On the top of r48 (``flow/clock_pair_slack.tcl`` on
its finished database and SPEF, SS and FF), whose sign-off passed its timing
checks but failed two others (the README's open list), so that these figures
are provisional until a signed-off top gives them again, ``axi_clk`` may
arrive at its pin up to 34.2 ps after ``clk`` (the setup slack from ``axi_clk`` to ``clk`` at SS,
``request_addr[7]_reg`` to ``response_rdata[9]_reg``) and up to 10.2 ps
before it (the hold slack from ``axi_clk`` to ``clk`` at FF,
``request_wdata[23]_reg`` to ``cfg_wdata[23]_reg``). From ``clk`` to
``axi_clk`` the slacks are larger: setup 224.6 ps at SS, hold 55.3 ps at FF.
The typical corner was not measured. Both clocks must run while either reset
is low, because every reset is synchronous.

Inside the block the ``axi_clk`` tree is balanced to the top's ``clk``
registers (12.1 ps ahead at SS and 19.9 ps at FF on r28), and the top's tree
drives each pipe's ``clk`` pin early by the pipe's own insertion (308.5 ps at
SS and 184.6 ps at FF, r23), so that the pipes' registers see ``clk`` 15.2 to
24.3 ps ahead of the top's at SS (r28). The pipe has one clock, ``clk``.


Resets
------

``rst_n`` (on ``clk``) and ``axi_rst_n`` (on ``axi_clk``) are synchronous and
active low, and each is registered where it enters. Drive both from registers
in the chip's reset controller. ``rst_n`` must stay low for at least 8 ``clk``
cycles, and ``axi_rst_n`` must stay low for at least 2 ``axi_clk`` cycles. At
power-up, assert both with both clocks running, and release them in
either order.

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - What the block does
   * - ``rst_n``
     - The AXI slave stops accepting at once, answers every access already
       accepted (SLVERR if the reset cut its work), and the core, the pipes
       and every register on ``clk`` reset. The pipes ignore descriptors
       during the reset and the vote-table clear that follows it, and the
       slave keeps its READY outputs low until 160 ``clk`` cycles after the
       core reset ends, so the master must wait for READY rather than count
       cycles.
   * - ``axi_rst_n``
     - The AXI slave resets, drops an access that it holds without a response
       and drives ``irq`` low. Sampling goes on and the core registers keep
       their values. ``irq`` returns after the second ``axi_clk`` edge that samples
       ``axi_rst_n`` high if ``EPOCH_DONE`` and ``IRQ_ENABLE`` are still set.

Each pipe's ``rst_n`` comes from a top register of its own, placed beside the
pipe's ``rst_n`` pin, and is registered again in the pipe, so you never drive a pipe's reset yourself. Vyatka-CCS
specification (section Resets) gives the full behaviour of each reset.


Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional budget
   * - ``desc0_*`` to ``desc3_*``
     - ``clk``
     - 400 ps input delay
   * - ``time_base``
     - ``clk``
     - 470 ps input delay
   * - ``rst_n``
     - ``clk``
     - 400 ps input delay
   * - ``s_axi_*``
     - ``axi_clk``
     - 900 ps input and output delay
   * - ``axi_rst_n``
     - ``axi_clk``
     - 900 ps input delay
   * - ``irq``
     - ``axi_clk``
     - 850 ps output delay
   * - scan ports
     - ``clk`` or ``axi_clk``
     - 400 ps input and output delay

Delays count from the mean clock arrival at the block's registers. Every input
is driven by BUFx4_ASAP7_75t_R and every output sees 10 fF. In shift mode
every port has 3.0 ns in and out. ``irq`` is a level, active high, driven from
an ``axi_clk`` register.

Inside the block the pipe has budgets of its own, derived from the top's:
450 ps on ``desc_*`` (the top's 400 ps and its port buffer), and 500 ps on
every other input and output, each of which runs register to register across
the boundary. You need them only if you time a pipe on its own.


Floorplan and pins
------------------

The pipes (113.2 um by 176.0 um each) stand in a row along the south edge,
pipe 0 (``u_pipe0``) in the west, 11.23 um apart, all in orientation R0. A
4.32 um strip below them holds the descriptors' port buffers. The top band
runs along the north edge, and the two history macros stand in a column at the
west end.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``descP_*``
     - south, each group under pipe P
   * - ``s_axi_*``, ``irq``
     - north, west end
   * - ``time_base``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - north, centre
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north, east end

Signal routing inside the block uses M1 to M7. M8 and M9 carry power only.


Power and IR drop
-----------------

The block's supply pins are the M9 straps of its M8 and M9 mesh, which you
feed from the chip's bump array. The static IR-drop limit of 3% of the supply
is shared between the levels, because their drops add: 1.0% inside each pipe,
from the pipe's M6 supply pins, and 2.0% in the top, from the block's M9 pins
to the pipes' pins. The drop in the chip's grid above the block's pins is
yours and is not included. The grid is sized for full sampling load, taking
4 mW per fakeram_256x64, 3 mW per fakeregfile_128x64 and 6 mW per
fakeram_256x128.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Revision A
     - Revision B
   * - ``ccs_pipe``
     - 1.0%
     - 0.568% (r35; r34: 0.568%)
     - 0.568% (r35)
   * - ``ccs_top``
     - 2.0%
     - 1.107% (r35, VSS; VDD 1.097%)
     - 1.107% (r35)

The drops are static, from ``signoff run`` on the routed levels of r35 with ideal supplies at the
pins. On r44, the layouts of record, the ``ir`` check passed at all four configurations, but its
figures were not recorded.
Revision B's grid, cells and places are revision A's (its ``frozen`` check passes on base layers and
placement), so its drops equal revision A's.

The target for idle standard-cell power (15% of full sampling load) is not
met. The whole block reads 22.43% at TT over one sweep period (r44), 25.18% at SS and 22.27% at FF.


Scan
----

The block has full scan, and no chain mixes clocks. Each pipe has 10 chains of
at most 920 flops on ``clk``, and the top has 8 chains on ``clk`` and 1 on
``axi_clk``. ``scan_en`` = 1 selects shift, at 10 ns on both clocks, and holds
every clock gate open. With ``scan_en`` = 0 the block is in functional mode.
Only these two modes are constrained. In the functional SDC the scan inputs
are held at a constant: with ``scan_en`` = 0 each scan flop selects D, so a
scan input carries no data and may toggle without effect, and its timing is
that of the shift mode (the project's flat timing check shows that each scan
input reaches only SI pins of scan flops). Revision B rewires one spare flop of the
top, which stays in its chain, so the chains are the same in both revisions.


What differs between revisions A and B
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - vote miss on an entry of age 15
     - subtracts, counted in ``STALE_MISSES``
     - replaces the entry, counted in ``STALE_MISSES`` and ``REPLACEMENTS``
   * - ``STATUS`` bit 1
     - reads 0
     - ``HIST_OVERRUN``, sticky, write 1 to clear
   * - layout
     - routed database of record
     - revision A's, with 2 spare NAND2 rewired in each pipe and 12 spare
       gates and 1 spare flop rewired in the top
   * - masks
     - all
     - metal and via masks differ, front-end layers equal revision A's
   * - pins, outline, LEF, port budgets, clocks, resets
     - as above
     - as revision A

Software can tell the steppings apart only by ``HIST_OVERRUN`` or by
``REPLACEMENTS`` counting a stale miss (Vyatka-CCS interface, section
Revision B).


Status
------

The block is not signed off. The layouts of record are r44's, built by one ``make signoff`` from a
clean checkout of the earlier RTL (``b4ea994``) with the flow of ``7003a36``, and shipped as
release 1.1. ``signoff`` gives SIGNOFF PASS at ``ccs_pipe``, ``ccs_top``, ``ccs_pipe_b`` and
``ccs_top_b`` on them, but two of the project's own checks fail: idle standard-cell power is 22.43%
of full load at TT (25.18% at SS, 22.27% at FF) against 15%, and flat timing misses setup by 2.5 ps
at SS on the reset path into ``u_pipe3``. That RTL also has two faults mended at ``ae5ad3a``: a
``VOTE_SELECT`` read under a load of one flow in every cycle is never answered, and every later
access waits behind it, and the four pipes share one reset register. The RTL of record is now that
of ``52ce8e2`` (``ae5ad3a`` with the history row base stored without its always-zero low bits), with
the flow of ``8d48df9``. No layout of it has been finished or signed off yet, so the views of r44
describe a block with both faults.