r04: scan flops free to size
============================

With K = 8 and ten scan chains per pipe, the pipe missed placed timing at one endpoint::

    timing: setup WNS -11.9 ps, TNS -11.9 ps at SS; hold WNS -14.8 ps at FF, 11.8 ps at SS

The endpoint was ``u_intake.u_sampler_gate.u_icg/ENA``. ``u_intake.queue0[0]_reg`` drove 17.6 fF at
227 ps slew from an SDFHx1, and the resizer could not size it because the flow kept every SDF* master
as dont_use. The dont_use list now bars SDFL* only, so SDFHx1 to x4 can be sized.

The RTL moved on between the two runs: the intake reads the threshold array by a one-hot queue
select and counts bands in I2. The two changes were made together, so the table does not split
their effects.

================== ================= =================
Figure             before            after
================== ================= =================
RTL                K = 8 commit      one-hot threshold read
SDFH sizing        barred            free
WNS at SS          -11.9 ps          +16.9 ps
TNS at SS          -11.9 ps          0
Hold at FF         -14.8 ps          -10.6 ps
V4 slack           155.3 ps          176.0 ps
Cells placed       44,929            43,445
================== ================= =================
