r06: first clock trees on the pipe
==================================

Trial trees were built on a copy of the placed pipe of 18:12 (placed WNS +39.2 ps) to find what the
back end needs before the final RTL is placed. Macro clock pins were taken off before the tree and
hung on the nearest ungated leaf after it, with ``set_wire_rc -clock`` on M5.

The stock tree split clk into an ICG tree and a register tree and delayed the registers by eleven
BUFx12f (200 ps) to match the deepest gated branch, so every root gate saw its clock about 250 ps
before the registers::

    cts: before repair, setup WNS -246.5 ps, TNS -13207.3 ps at SS; hold WNS -56.9 ps at FF

Cloning every ICG to at most 24 loads and building the tree on clk alone moved the gates to the
leaves, and repair then left::

    cts: after repair, setup WNS -165.4 ps, TNS -4370.6 ps at SS; hold WNS 3.6 ps at FF, 18.8 ps at SS
    [INFO RSZ-0032] Inserted 8838 hold buffers.

A trial global route had no overflow, at -253.5 ps WNS.

Cause: the sampler's root-gate enable is the I1 congested flag, formed in the same cycle from the
I0 queue register through the threshold read and a 20-bit compare (about 880 ps at SS with ideal
clocks). A gate at the root sees its clock early by its subtree's insertion, and a gate split into
leaf clones pays the enable's distribution instead. Fix, in progress: the intake reads the threshold
array by a one-hot queue select, which shortens the enable path; the remaining step is a root-gate
enable taken straight from a flop. Detailed routing was not started.
