# Before global routing

# Reserve routing resources
# The SRAMs block met1 to met4, so every wire runs in the channels and gaps.
# Shares of 0.45, 0.35, 0.1 and 0.1 left the first global route in overflow
# after 180 iterations; these keep a margin on met1 and met2, where the
# cells' pins crowd, and give the upper layers to the router.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Keep repairs off the kit's probe cells and ties apart
source [file join $::env(HEATHER_ROOT) flow dont_use.tcl]
source [file join $::env(HEATHER_ROOT) flow tie_padding.tcl]

# Repair slew and capacitance with a margin
# The repair after global routing reads the routes' estimate, and detailed
# routing lengthens the nets: on run n4, 2,571 pins missed the 0.75 ns slew
# limit at ss after routing, most of them by little (median 0.048 ns over),
# and 14 their capacitance limit. Slew repair after routing broke the
# route's convergence (runs n5 and n5a), so the margin goes in here.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 10

# Repair setup with the scan controls held and hold with them free
source [file join $::env(HEATHER_ROOT) flow repair_modes.tcl]

# Let the flow's incremental routes end in overflow too
# ORFS passes -allow_congestion only to its first global_route, so an
# incremental route that follows stops the stage with GRT-0116 on this
# floorplan. The wrapper adds the flag to every call that ends a route.
if {[info commands ::heather_global_route] eq ""} {
  rename ::global_route ::heather_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args && "-start_incremental" ni $args} {
      lappend args -allow_congestion
    }
    return [uplevel 1 [list ::heather_global_route {*}$args]]
  }
}
