# Layout stream

source $::env(LAYOUT_HOOKS)
read_db $::env(RESULTS_DIR)/6_final.odb

# Merge the cells' layouts into the routed block; the register file ships no
# layout, so its cell stays empty
write_layout_gds $::env(RESULTS_DIR)/6_final.gds
