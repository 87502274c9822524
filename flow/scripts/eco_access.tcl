# An ECO round whose detailed route stopped on DRT-1231, run again. The
# stop names a pin of a net that the round did not touch, which lost its
# access point to a new or moved neighbour. Such a net is routed again with
# the touched ones: its wire goes just before detailed_route, and its guide
# stays. BDEC_ECO_ACCESS_FILE lists the pins, one a line, as the router
# printed them.
set access_file $::env(BDEC_ECO_ACCESS_FILE)
set stream [open $access_file r]
set ::bdec_eco_access_pins [split [string trim [read $stream]] \n]
close $stream
if {[llength $::bdec_eco_access_pins] == 0} {
  error "eco_access: $access_file names no pin"
}

rename detailed_route bdec_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  foreach name $::bdec_eco_access_pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
      error "eco_access: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_access: no net on pin $name"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_access: net [$net getName] on pin $name routed again"
  }
  bdec_detailed_route {*}$args
}

# The round's own script: eco.tcl for the base, narrow_eco.tcl (setup repair
# without buffer removal) for the narrowed block.
source [file join [file dirname [info script]] $::env(BDEC_ECO_SCRIPT)]
