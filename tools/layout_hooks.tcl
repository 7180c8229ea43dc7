# CLOCK TRUNK LAYERS
# The global router did not keep the trunks to the clock range of set_routing_layers and routed their drops on
# Metal4. The router's own net setting holds them to the given layers, and repair buffers on a trunk take it over.
proc hook_clock_trunk_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# SEPARATE TREES
# With a tree for each tap of a trunk, the tree builder delayed whole trees by up to 0.32 ns to spare hold cells on
# paths between them (CTS-0957), which broke the trunk's balance. Hold is repaired after the tree instead.
proc hook_clock_tree_options {} {
  return {-no_tree_balance}
}
