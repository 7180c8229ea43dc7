# CLOCK TRUNK LAYERS
# The global router did not keep the trunks to the clock range of set_routing_layers and routed their drops on
# Metal4. The router's own net setting holds them to the given layers, and repair buffers on a trunk take it over.
proc hook_clock_trunk_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
