# tex_l1 session settings, read by every stage after the SDC
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis (PSM-0021) once the mesh uses them. These are the extraction
# rules' figures; the capacitance is taken from M7.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# The tree will be routed on M5 (19 ohm/um), not the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Routing resources for global route
# The top has few cells, so every layer gives up less than the platform's
# quarter for pin access: the channel's ends need nearly all of
# their vertical tracks for the texels, and M7 over the banks carries the
# texel columns. The horizontal layers give up least: the horizontal
# channel's west mouth carries the fill bus, the miss wires and the L2
# request, and on top-23's placement the router left 17 overflowing gcells
# there and at the L2 pins with M2 at 0.20 and M4 and M6 at 0.10, and 2,
# at the L2 pins, with these.
#
# The global router takes the top routing layer over a hardened block whose
# obstructions reach the layer below as closed, since a wire there could
# neither rise nor drop, and so gave M7 no capacity over the banks. Global
# routing therefore runs with M8 in its range at no capacity, which leaves
# M7 open over the banks and puts no route on M8; the signal range goes
# back to M2 to M7 before the routes are written (tex_routing_range), so
# detailed routing stays at M7 and below.
set ::tex_layer_adjustment {M2 0.10 M3 0.15 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
proc tex_routing_resources {} {
  set_routing_layers -signal M2-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
  dict for {layer adjustment} $::tex_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_global_routing_layer_adjustment M8 1.0
}
proc tex_routing_range {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set above 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "M8"} {
        incr above
      }
    }
  }
  if {$above} {
    error "global route: $above route guides on M8, above the top's signal layers"
  }
}
