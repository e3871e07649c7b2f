r26: the pipe's ECO stage on r25's route, stopped by pins without access
========================================================================

r26 is r25's routed pipe (the committed flow up to ``8_route.odb``) with the ECO stage of ``59327c8``.
The stage was to close what the ECO of r23 left open: three I1 compare endpoints at -12.7 ps, 27
spare flops at 96.3 ps of clock slew on the leaves that also drive the vote banks' clock pins, and 9
slew pins at FF. Its changes, all in ``flow/eco.tcl`` and ``flow/backend.mk``:

* a second round (``8_eco2``) that starts from the first round's extraction, since the first round
  times the nets that it reroutes on their global routes, which read 23 ps better than sign-off's
  extraction on the I1 compare of r23;
* a leaf buffer of its own for every macro clock pin, fed from the net above its leaf;
* one BUFx2 on the clock pin of a register that repair leaves under the margin, where the paths that
  it launches have 40 ps;
* one free site beside every new or resized cell, and a detailed route that is run again, with the
  nets within 2 um of the pin dropped, when it stops with DRT-1231.

The first round did not finish, so r26 gave no layout, and the pipe of record stays r23's.

What the first round did
------------------------

::

    eco: routed, setup WNS -56.6 ps, TNS -218.6 ps at SS; hold WNS -4.5 ps at FF, 19.6 ps at SS
    eco: 12 macro clock pins moved to leaf buffers of their own
    eco: 0 capture registers clocked one buffer later
    eco: 337 cells added or resized
    eco: 10074 more nets to route again, on the cells within 1 um of them
    [ERROR DRT-1231] Pin band_rates\[96\]_reg/SI does not have access point
    eco: detailed route stopped on band_rates\[96\]_reg/SI without access, 121 more nets within 2 um dropped, attempt 2
    [ERROR DRT-1231] Pin u_ring.g_pair\[0\].g_half\[1\].u_ram.wdata\[24\]_reg/SI does not have access point
    eco: detailed route stopped on u_ring.g_pair\[0\].g_half\[1\].u_ram.wdata\[24\]_reg/SI without access, 129 more nets within 2 um dropped, attempt 3
    [ERROR DRT-1231] Pin u_fifo.g_entry\[6\].entry\[58\]_reg/SI does not have access point

Every attempt stopped in the third pass of the detailed route, each time on the scan-in pin of a
register that the ECO had neither moved nor resized, and each time on another register. The same
two registers had stopped two earlier tries, both without the free sites: with the macro leaves 2 um
from their pins (``wdata[24]``), and with them 6 um out (``band_rates[96]``, then ``wdata[24]``). The
registers lie 27 um and more from any macro clock pin, so the leaf buffers are not their neighbours. The violation count after
the first pass grew with every attempt (23,891, 27,345, 29,885), as each one started from the partial
routes of the one before. The run was stopped in its fourth attempt, after 80 minutes.

Diagnosis and next step
-----------------------

The ECO of r23 rerouted 9,927 nets with the same neighbour rule and routed clean, so the rule itself
is not enough to explain it. What changed in r25's layout is the placement around the kept revision
B nets and the macro leaves' sizes; what is common to the failing pins is that they are scan-in pins
of untouched registers whose chain nets were dropped as neighbours. A full detailed route of the ECO
from the kept guides, which ``signoff help closing`` gives as the remedy that served another ASAP7
block with the same message, has not been tried.

A trial of the same round with the neighbour rule changed by hand (a copy of ``flow/eco.tcl`` that
keeps routed every neighbour net whose loads are scan-in pins alone, 168 nets, so 9,906 were dropped
instead of 10,074) stopped at the same point on the same pin::

    [INFO DRT-0199]   Number of violations = 3297.
    [ERROR DRT-1231] Pin band_rates\[96\]_reg/SI does not have access point

Keeping those nets routed did not help, though the chain nets that also drive logic were still dropped.

The three pins, read from r25's routed database: each is the SI pin of an SDFHx1 in MX orientation,
0.129 x 0.101 um, and each has exactly one preferred access point stored from r25's route (on M2 for
``band_rates[96]_reg``, on M1 for the other two). Two of them stand in the same column (x = 80.813
um). A pin with a single access point loses it to any neighbour's wire or via next to it, so the next
step is to drop, with the failing pin's net, every wire within a track or two of its one access point,
or to route the ECO from the kept guides in full.

Not run: the second round, the finish, the views and the pipe's sign-off. The I1 compare, the spare
flops' clock slew and the 9 FF slew pins stay open at r23's figures.
