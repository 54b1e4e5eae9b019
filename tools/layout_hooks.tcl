# Layout hooks

# Keep nets on a range of routing layers in global and detailed routing
proc hold_net_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top $nets
}

# Write the block as one GDS file with the layouts of its cells
proc write_layout_gds {path} {
  write_gds -tech $::env(KLAYOUT_TECH_FILE) -cells $::env(GDS_FILES) -allow_empty $::env(GDS_ALLOW_EMPTY) $path
}
