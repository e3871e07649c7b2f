# Pipe abstract
read_db $::env(OUT_DIR)/5_place.odb

# Block every occupied layer, so the top routes over the pipe on M7 alone
file mkdir $::env(OUT_DIR)/abstract
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/abstract/ccs_pipe.lef
