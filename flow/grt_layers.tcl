# met2 and met4 carry the traffic through the macro row gaps, where there are no logic pins,
# so the router can use nearly every track there. met1 keeps a quarter for the cells' pin
# access.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.0

# Region adjustments: GRT_REGIONS lists "x1 y1 x2 y2 layer adjustment" groups (microns), each
# offering the global route that much less of the layer's tracks inside the box, so that nets
# that only pass over it go round. cinema's header coder's bit string fills 55% of met3's tracks
# in its spot with its own nets, and nets passing over take another 26% (runs/closure.rst,
# section Routes of f86d82e, finding K11).
if {[info exists ::env(GRT_REGIONS)] && $::env(GRT_REGIONS) ne ""} {
  if {[llength $::env(GRT_REGIONS)] % 6 != 0} {
    error "GRT_REGIONS needs groups of x1 y1 x2 y2 layer adjustment, got: $::env(GRT_REGIONS)"
  }
  foreach {x1 y1 x2 y2 layer adjustment} $::env(GRT_REGIONS) {
    set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment $adjustment
  }
}
