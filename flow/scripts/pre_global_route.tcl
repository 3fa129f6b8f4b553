# repair at global route buffers long nets over the top's partitions, where no row lies within the
# legalizer's default reach (27 um), so each legalization of this step may move a cell to the nearest channel
if { [info commands ::stock_detailed_placement] == "" } {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement { args } {
    ::stock_detailed_placement -max_displacement {80 80} {*}$args
    # on the top, buffers carried far off their wire go back beside it (flow/scripts/detour.tcl)
    if { [info exists ::env(DETOUR_LIMIT_UM)] } {
      source $::env(PROJECT_DIR)/flow/scripts/detour.tcl
      if { [llength [detour::replace [ord::get_db_block] $::env(DETOUR_LIMIT_UM)]] > 0 } {
        ::stock_detailed_placement -max_displacement {80 80} {*}$args
      }
    }
  }
}

# the stock step reroutes after each repair without -allow_congestion, and stops on the classifier's few
# gcells over (GRT-0232) that detailed routing clears, so every call keeps the flag
if { [info commands ::stock_global_route] == "" } {
  rename ::global_route ::stock_global_route
  proc ::global_route { args } {
    if { "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::stock_global_route {*}$args
  }
}

# The clean rebuild's global route kept the slice's wiring low (M2 at 43% and M3 at 55% of their derated
# tracks, M6 at 4%), and detailed routing then met 20,152 markers after its first pass, most of them
# end-of-line keep-out on M2 and spacing on M3, and took 4 h 45 min. Fewer tracks on M2 and M3 for the
# global route lift wires to M4 to M6, where the detailed router has room. Set here, not in the platform's
# setting at the floorplan, so that the placer's routability model is left as it was
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
if { $::env(MAX_ROUTING_LAYER) == "M7" } {
  set_global_routing_layer_adjustment M7 0.20
}
