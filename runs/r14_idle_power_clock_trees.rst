r14: idle power with the clock trees
====================================

``checks/power_ratio.py`` was extended to simulate both levels' netlists with their clock trees as
gates and to read each level's SPEF. No level is routed, so the inputs are the clock-tree databases,
with netlists written by OpenROAD and SPEF estimated from placement, and the bench of the RTL that
made them. The idle run covers one sweep period of 65,536 cycles. The whole table, the per-group
figures and the commands are in checks/README.rst (Power ratio).

============================================ ====== ====== ========= ====== ==============
Databases (RTL)                              Corner Pipe   Top's own Block  4 x pipe + top
============================================ ====== ====== ========= ====== ==============
Trial trees of r11, gates cloned (17bf6da)   TT     20.50% 64.30%    25.36% 25.07%
same                                         SS     23.68% 66.06%    28.44% 28.13%
Trees of r12 and r13 (b4ea994)               TT     18.64% 56.43%    22.20% 21.93%
same                                         SS     21.35% 58.83%    24.97% 24.68%
Synthesized pipe, no tree (b4ea994, r12)     TT     10.92% -         -      -
============================================ ====== ====== ========= ====== ==============

The check judges the block's ratio, with every pipe on its own activity; four times the pipe plus
the top is printed beside it as a cross-check. The commit that added the check quoted the cross-check
(21.93% and 24.68%) as the block's figure.

The limit is 15%, and the clock tree is the cause. In the trial pipe at TT the tree's buffers took
1.95 of the 3.89 mW idle figure, because every one of them lies ahead of the clock gates and toggles
in idle as under load. In the b4ea994 pipe the clock group is 2.06 mW idle and 5.80 mW full. In the
trial top, the tree and the 1,324 flops that it clocks without a gate took most of the idle figure.

The figures rest on estimated wires and on the first top tree of r13, so they are not final. They
show that the design as built cannot meet DR7's target without less clock tree ahead of the gates:
gates nearer the root of each unit's tree, fewer delay stages on the free branches that the tree
builder adds to balance the gated ones, and gating of the top's free-running flops.
