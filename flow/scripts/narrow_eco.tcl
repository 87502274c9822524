# The narrowed block's ECO round: eco.tcl with setup repair held to sizing
# and Vt swaps, as eco.tcl's own comment intends. repair_timing -setup may
# also remove buffers unless told not to, and removing one rebuilds its net
# from the global route, which a routed net's guides no longer carry to
# every pin. In run signoff-10 the narrowed round's first setup move did so
# and stopped the flow:
#   [ERROR RSZ-0074] Failed to build tree from global routes for pin
#   'u_symbol_decoder\/_8888_/Y' and net 'net5501' at grid (154755, 74385):
#   found route to 1 pins, expected 2
# The base's signed-off round never chose that move, and its rule is left
# as it was built, so that no base stage input changes.
rename repair_timing bdec_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args && "-skip_buffer_removal" ni $args} {
    lappend args -skip_buffer_removal
    puts "narrow_eco: repair_timing $args"
  }
  bdec_repair_timing {*}$args
}

source [file join [file dirname [info script]] eco.tcl]
