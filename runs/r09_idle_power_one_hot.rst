r09: idle power after the one-hot threshold read
================================================

``checks/power_ratio.py --activity saif --units`` on the pipe synthesized with ``flow/synth.tcl``,
before and after the intake change, standard cells of pipe 0 only, TT, no clock tree. The per-unit
table charges each gate to the registers, clock gates and macros its output reaches.

The threshold array's 128:1 read mux was the cause of r08's figure: its binary select is the queue
of every descriptor, which changes nearly every cycle, and it took 2.26 of the 4.00 mW idle figure.
The intake now decodes the queue at I0 into two one-hot groups (8 and 16 flops, loaded only on a
valid descriptor) and reads the array by an AND-OR of the picked entries, so a new queue moves two
select lines. The seven band compares moved to I2, behind the sampler gate, as the architecture
places them.

========================== ========= ========= ========= ========= ========= =========
mW                         idle 700  idle 64K  full      idle 700  idle 64K  full
                           before    before    before    after     after     after
========================== ========= ========= ========= ========= ========= =========
Intake I0                  0.338     0.340     0.339     0.392     0.393     0.392
Threshold read and compare 2.257     2.244     2.095     0.305     0.302     0.290
Band select                0.117     0.117     0.133     in rate   in rate   in rate
Rate and multiply          0.010     0.008     0.859     0.012     0.011     0.952
LFSR                       0.004     0.003     0.814     0.003     0.003     0.815
Sampler I1 to I3           0.071     0.071     0.736     0.053     0.052     0.740
FIFO                       0.022     0.021     0.707     0.022     0.022     0.708
Ring                       0.020     0.018     1.317     0.020     0.019     1.278
Registers and counters     0.156     0.153     0.393     0.155     0.152     0.392
Vote                       0.920     0.152     3.974     0.906     0.152     3.916
Candidate buffer           0.020     0.018     0.968     0.018     0.017     0.950
Port flops                 0.054     0.053     0.052     0.054     0.053     0.052
All standard cells         4.000     3.209     12.411    1.953     1.186     10.510
Ratio                      32.2%     25.9%               18.6%     11.3%
========================== ========= ========= ========= ========= ========= =========

"idle 700" uses the bench's own sweep period, in which three 512-cycle sweep passes fill most of the
2,400-cycle window; "idle 64K" uses one period of 65,536 cycles (``+sweep_period=65536``). At SS the
ratios after the change are 23.2% and 16.95%, mostly leakage (0.61 of 1.48 mW idle).

A placed run of the changed pipe (ideal clocks) moved the sampler gate enable from +41.1 to +95.9 ps
and the pipe's WNS from +39.8 to +88.2 ps; the V4 result registers moved from +196.1 to +154.3 ps in
that pair of runs, with no change to the vote RTL.

Not done: a split of the vote unit's root gate into an update gate and a sweep gate, which would take
about 0.39 mW more off the idle figure at the 700-cycle period (an estimate) and nothing at 65,536. Not
measured: the figure with the clock tree, scan chains and parasitics.
