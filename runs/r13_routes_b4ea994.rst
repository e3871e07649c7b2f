r13: routing both levels of b4ea994
===================================

The pipe of r12 (clock tree met at +3.9 ps) and the top placed round the pipe's placed views were
taken through global and detailed routing. None of these runs has reached a final database yet; the
record is written while the pipe's and the top's detailed routes are still running.

Global routing of the pipe
--------------------------

Margins of 0.45 on M2 and 0.35 on M3 (0.15 elsewhere) were tried first, because the detailed route
of r11 left most of its violations on M2 and M3. Global routing then stayed in overflow and was
stopped after 33 of its 50 extra passes (35 minutes). With 0.15 on every layer it cleared its overflow
after about 15 extra passes::

    route: global route has no overflow
    route: global route, setup WNS -120.1 ps, TNS -4846.0 ps at SS; hold WNS -23.1 ps at FF, -7.8 ps at SS
    repair_timing: 0.561 ps after 213 slew buffers, 22 setup buffers and 76 resized cells
    route: global route after repair has no overflow
    route: global route after repair, setup WNS -113.98 ps, TNS -1013.4 ps at SS; hold WNS -8.0 ps at FF

Repair on the first global routes reached +0.6 ps, and routing the whole design again moved the
critical nets, so setup read -114.0 ps again with a quarter of the TNS. The stage stopped there,
because it would not route in detail beyond 40 ps of setup (``SETUP_STOP``, since raised to 150 ps).
Detailed routing was started from that database at 12 threads, capped at 20 passes.

================= ======= ======= ======= =======
Layer (pipe)      M2      M3      M4      M5
================= ======= ======= ======= =======
Global route use  39.6%   62.7%   28.4%   41.2%
================= ======= ======= ======= =======

Detailed routing of the pipe, violations after each pass, against the trial layout of r11 at 6
threads (stopped after pass 10)::

    r11 layout:  38266 17951 16659 6778 3885 2699 1978 1780 1660 1416
    b4ea994:     46168 23025 23575 12759 10136 8824 7577 7149 6546

The first four passes took 13 to 14 minutes each at 12 threads and the later ones about 10, and from
the sixth pass on each removed under 15% of what was left. The capped route was stopped after its
ninth pass, so it gave no database. The new layout has about twice the violations of the
r11 layout after every pass. The cause has not been located. The global routes fill each layer as
before (M3 62.7%), so the excess is probably local, and the detailed router writes its violation
report only at its end, which this route did not reach. The new logic near the threshold array (the
two intake slots and their AND-OR reads) and the 235 buffers of the repair on the global routes are
the first places to look.

A routability-driven global placement of the same netlist (``-routability_driven``, a scratch run)
inflated cells by 1.94% and reported that it could not reach its congestion target. After its tree
the pipe met +7.4 ps of setup (hold -0.7 ps at FF), but its global route was still in overflow after
27 extra passes, where the timing-driven placement had cleared it after about 15, so it was stopped.

The top's clock tree
--------------------

The top's tree was built against the pipe's clock-tree views and insertion (335.4 ps at SS, 197.1 ps
at FF), not the routed pipe's, to start the top early. The pipes' clock pins were evened out by delay
chains at the spine's driver, and each chain left a BUFx2 driving the whole wire to its pipe, so the
pins went from 237 to 325 ps to 410 to 417 ps instead of meeting at the latest (fixed since in
``flow/cts.tcl``). The top's registers then took 19 delay stages at the root to meet the pipes'
registers, and axi_clk about 25::

    cts: pipe registers -7.8 ps from the top's clk registers at SS
    cts: axi_clk registers -2.0 ps ahead of clk registers at SS
    cts: after repair, setup WNS -329.5 ps, TNS -2228.0 ps at SS; hold WNS -16.5 ps at FF
    skew: clk ss 5208 registers, 692.8 to 877.2 ps, skew 184.4 ps

The same tree built again with each pipe's delay chain beside its buffer (a scratch run) brought the
pins from 237.2 to 324.7 ps to within 12 ps of each other, but with a window of 10 ps for a stage of
about 17 ps the loop chased itself for its 20 rounds and ended at 349.0 to 360.9 ps; its setup and
hold were those of the first tree (-329.5 ps, -16.5 ps). The misses are paths from and to ports: scan_out[40] from the far end of its chain (-329.5 ps), scan
inputs into the pipes and the snapshot writer, and desc_valid into all four pipes (about -100 ps),
all under the specification's 400 ps port budget counted from a clock mean of 796.5 ps. At global
route (no repair) the top read -556.7 ps of setup and -229.0 ps of hold at FF, the hold misses on the
pipes' candidate outputs into the list's input registers. A repair at global route was stopped after
it had made no progress in its first two passes.

A third tree, with the flow of commit ``60d66b0`` (scan nets buffered before the tree, the pipes'
pins evened out to 15 ps) in a scratch run on the same scan database and views::

    repair_design: 67 buffers in 25 nets with slew violations (the stitched scan nets)
    cts: pipe clock pins from 314.3 to 324.6 ps at SS
    cts: pipe registers 3.9 ps from the top's clk registers at SS
    cts: axi_clk registers -3.2 ps ahead of clk registers at SS
    cts: after repair, setup WNS -33.1 ps, TNS -156.2 ps at SS; hold WNS -12.9 ps at FF, -12.6 ps at SS
    [INFO RSZ-0032] Inserted 3673 hold buffers.
    skew: clk ss 5208 registers, 582.2 to 780.6 ps, mean 685.4 ps, skew 198.4 ps

=============================== ============= ============= =============
Top clock tree, SS              first         second        third
=============================== ============= ============= =============
Pipe clock pins                 410 to 417 ps 349 to 361 ps 314 to 325 ps
clk register mean               796.5 ps      -             685.4 ps
Setup WNS after repair          -329.5 ps     -329.5 ps     -33.1 ps
Setup TNS after repair          -2228.0 ps    -1983.6 ps    -156.2 ps
Hold WNS at FF after repair     -16.5 ps      -16.5 ps      -12.9 ps
=============================== ============= ============= =============

Its worst paths are the AXI read crossing (``request_addr`` to ``response_rdata``, -33.1 ps), the
path that also missed at placement, and scan ports (-20 to -16 ps). The skew among the top's own
registers is still 198.4 ps, and a spare flop at the end of chain 47 sits 90 ps from the mean of the
port registers, against 47.2 ps.

Not done: a routed database of either level, the ECO, GDS, views and sign-off. The top needs its tree
built again against the routed pipe's views, with the pipes' delay chains beside their buffers, the
scan chains ending near their ports, and a look at the 184 ps of skew among its own registers.
