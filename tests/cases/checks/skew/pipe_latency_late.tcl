# Pipe clock insertion from its clk pin, in ps, far above the case's own tree
set pipe_latency(ss) 250.0
set pipe_latency(ff) 150.0
