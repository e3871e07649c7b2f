Vyatka-CCS integration notes
============================

Vyatka-CCS is delivered as one hard block, ``ccs_top``, 514.9 um by 222.5 um
(r05). It contains four copies of the hardened pipe
partition ``ccs_pipe`` and the top band, and it uses ASAP7 metal up to M9. It
takes the four egress pipes' dequeue descriptors on its south edge and serves
software over AXI4-Lite on its north edge. The ports and registers are given
in Vyatka-CCS interface, and the behaviour behind them in Vyatka-CCS
specification.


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

You must deliver ``axi_clk`` as ``clk`` divided by two with rising edges
aligned at the block's pins. The block times every transfer between the two as
a synchronous single-period path and has no synchronizer, so the two clocks
must never be treated as asynchronous at the chip level. Inside the block the
``axi_clk`` tree is balanced to the top's ``clk`` leaves within 30 ps, and the
top's tree drives each pipe's clock pin early by that pipe's insertion delay.
Both clocks must run while either reset is low, because every reset is
synchronous.


Resets
------

``rst_n`` (on ``clk``) and ``axi_rst_n`` (on ``axi_clk``) are synchronous and
active low, and each is registered where it enters. Drive both from registers
in the chip's reset controller. ``rst_n`` must stay low for at least 8 ``clk``
cycles.

At power-up, assert both with both clocks running, and release them in either
order. After ``rst_n`` is released, the block clears its vote tables and keeps
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low until 160
``clk`` cycles after its core reset ends, so the AXI master must wait for
READY rather than count cycles. Either reset can also be asserted alone at any
time. ``rst_n`` alone answers every accepted access (SLVERR if it was cut) and
resets the core. ``axi_rst_n`` alone resets the AXI slave while sampling and
the core registers go on. Vyatka-CCS specification (section Resets) gives the
full behaviour of each.


Port timing
-----------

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
an ``axi_clk`` flop, and it falls when software clears ``EPOCH_DONE``.


Floorplan and pins
------------------

The pipes (113.2 um by 176.0 um each) stand in a row along the south edge,
pipe 0 (``u_pipe0``) in the west, 11.23 um apart, all four in the same
orientation (R0) so that their descriptor pins face south and their other pins
face the top band. A 4.32 um strip below them holds the port buffers of the
descriptors. The top band, 42.1 um tall, runs along the north edge, and the
two history macros stand in a column at the west end, 10.06 um from pipe 0.
The band's logic is placed in the west half of the band, near the history
macros and the AXI pins. These figures come from the placed top (r05).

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


Power
-----

The block's supply pins are the M9 straps of its M8 and M9 mesh, which you
feed from the chip's bump array. Each pipe's supply pins are its M6 straps,
which the top's M7 straps join.

The static IR-drop limit of the block is 3% of the supply, shared as 1.0%
inside each pipe and 2.0% in the top band's grid, measured from the block's
supply pins. The drop in the chip's grid above those pins is not included. The
grid is sized for full sampling load on all four pipes, taking 4 mW per
fakeram_256x64, 3 mW per fakeregfile_128x64 and 6 mW per fakeram_256x128,
which is 28 mW of macros in each pipe and 12 mW in the top, plus the cells.
The target for idle standard-cell power is at most 15% of the full sampling
load. The first measurement, on the synthesized pipe netlist without a clock
tree, gave 32.15% at TT with the testbench's short sweep period (r08). The
target is not met, and the figure is to be measured again over one realistic
sweep period. No IR-drop run has been made.


Scan
----

The block has full scan with 49 chains of at most 1,000 flops, and no chain
mixes clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
   * - 10P to 10P + 9
     - pipe P
     - ``clk``
   * - 40 to 47
     - top band
     - ``clk``
   * - 48
     - top band
     - ``axi_clk``

``scan_en`` = 1 selects shift, at 10 ns on both clocks, and holds every clock
gate open. With ``scan_en`` = 0 the block is in functional mode. Only these
two modes are constrained.


Hand-off views
--------------

``make handoff`` builds every view below from the final databases, and
Vyatka-CCS hand-off views describes each file. Revision B, the metal-only ECO,
will be built the same way. No view has been built from a routed database
yet.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - layout, with the pipes and macros in place
   * - LEF
     - abstract with pins, obstructions and the M9 supply pins
   * - Liberty
     - timing model at the slow, typical and fast corners, one corner per file
   * - netlist
     - Verilog netlist after routing
   * - SPEF
     - parasitics at each corner
   * - SDC
     - constraints for the functional and shift modes

Revision B changes only metal and via masks, so its front-end layers are
those of revision A. Its pins, outline, clock tree and port timing are those
of revision A as well. Two things differ at the ports: a miss on a vote
entry of age 15 replaces it (so ``REPLACEMENTS`` and ``CANDIDATES`` count
more than in revision A on the same traffic), and ``STATUS`` bit 1 is the
sticky ``HIST_OVERRUN`` flag, cleared by a write of 1 (Vyatka-CCS interface).
Software can tell the revisions apart only by that flag.


Not yet provided
----------------

The RTL is frozen, and the reference model, the testbench, the flow to GDS
with its make targets, the hand-off views and sign-off exist for both levels.
The pipe is routed (r23) and its sign-off run leaves only slack, clock slew
and electrical misses open. The top has not yet been routed around that
pipe, and no level is signed off, so the hand-off views of record and their
IR-drop shares are not yet provided. Revision B's RTL and bench exist as
patches, and its pipe change has been made on the routed pipe of r23 and
proved equal to revision B's RTL; the top's revision B change is not yet
made.
