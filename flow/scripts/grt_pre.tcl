# LAYER ADJUSTMENTS
# The platform holds back 25% of every layer for the detailed router. A level can give a layer
# that serves no pin access a smaller reserve (WGS_LAYER_ADJUSTMENTS: layer and share, in pairs).
# Region adjustments over the macros were tried first: they lowered the capacity over an SRAM
# instead of raising it.
if { [info exists ::env(WGS_LAYER_ADJUSTMENTS)] } {
  foreach { layer adjustment } $::env(WGS_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
    utl::info FLW 980 "$layer keeps $adjustment of its tracks back."
  }
}
