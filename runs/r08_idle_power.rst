r08: idle power ratio, first measurement
========================================

``checks/power_ratio.py`` on the synthesized pipe netlist, with activity from the bench's runs
``test=idle`` and ``test=workload`` (Verilator VCD), standard cells only, no clock tree::

    idle 3.99 mW, workload 12.41 mW: 32.15% at TT (36.53% at SS), target at most 15%

At SS the idle figure split into sequential 1.03 mW, combinational 2.66 mW and clock 0.12 mW. Two
causes were found. The bench's idle run programs a sweep period of 700 cycles, so the sweep runs for
about a quarter of the window, far more often than software would run it; the run now takes
``+sweep_period=N`` so that the power figure is measured over one realistic period. And the intake
formed the band compares and the threshold read with a binary select from the I0 registers in every
cycle, so their logic toggled with every descriptor; the intake now reads the threshold array by a
one-hot select and counts bands only for congested descriptors (r09).
