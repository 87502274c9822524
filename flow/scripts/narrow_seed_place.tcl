# Seeds the narrowed block's global placement with the base's places
# (sourced by narrow_place_gp.tcl).
#
# Started from the placer's own initial placement, the narrowed block came
# out with a half-perimeter wirelength 17% above the base's on the same
# netlist: the bit unpacker's cells went from the centre of the base to the
# north-east, and the global route's clock leaves spread over 231 ps where
# the base's spread over 122 ps (run narrow-2). Here each cell that the base
# placed inside the narrowed core is held (LOCKED) at its base place, so that
# the base's arrangement of units stands; the cells whose places the cut
# removed start at the nearest point of the narrowed core and are placed
# again among the held cells. ::narrow_seed_locked lists the held cells, for
# the placement step to release.
#
# NARROW_PLACES is the file that narrow_strip.tcl writes: one line a cell,
# name and lower-left corner in database units. Cells without a base place
# (tie cells and port buffers of the narrowed floorplan) start beside the
# first seeded cell on one of their nets.

set block [ord::get_db_block]
if {![info exists ::env(NARROW_PLACES)] || ![file readable $::env(NARROW_PLACES)]} {
  utl::error FLW 851 "narrow_seed_place: NARROW_PLACES is not set or its file is missing"
}
set core [$block getCoreArea]
# ORFS sources a hook inside a procedure, so the clamp reads the core from a
# global.
set ::narrow_seed_core $core
set places [dict create]
set file [open $::env(NARROW_PLACES)]
while {[gets $file line] >= 0} {
  lassign $line name x y
  dict set places $name [list $x $y]
}
close $file

proc ::narrow_seed_clamp {inst x y} {
  set core $::narrow_seed_core
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  return [list $x $y]
}

# The macros' boxes in the narrowed floorplan, where the narrowed macro
# rows differ from the base's (the history row, narrow_macro_place.tcl): a
# cell whose base place lies on a macro is placed again too.
set ::narrow_seed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::narrow_seed_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc ::narrow_seed_on_macro {inst x y} {
  set master [$inst getMaster]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  foreach box $::narrow_seed_macros {
    lassign $box mx0 my0 mx1 my1
    if {$x < $mx1 && $x1 > $mx0 && $y < $my1 && $y1 > $my0} {
      return 1
    }
  }
  return 0
}

set ::narrow_seed_locked {}
set seeded 0
set moved 0
set on_macro 0
set unseeded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $places $name]} {
    lappend unseeded $inst
    continue
  }
  lassign [dict get $places $name] x y
  lassign [::narrow_seed_clamp $inst $x $y] cx cy
  $inst setLocation $cx $cy
  if {$cx != $x || $cy != $y} {
    # Its place went with the strip: placed again among the held cells.
    $inst setPlacementStatus PLACED
    incr moved
  } elseif {[::narrow_seed_on_macro $inst $cx $cy]} {
    $inst setPlacementStatus PLACED
    incr on_macro
  } else {
    $inst setPlacementStatus LOCKED
    lappend ::narrow_seed_locked $inst
    incr seeded
  }
}

set beside 0
foreach inst $unseeded {
  set spot ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $places [$neighbour getName]]} {
        set spot [$neighbour getLocation]
        break
      }
    }
    if {$spot ne ""} {
      break
    }
  }
  if {$spot eq ""} {
    # No seeded neighbour: the core's centre
    set spot [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  } else {
    incr beside
  }
  $inst setLocation {*}[::narrow_seed_clamp $inst {*}$spot]
  $inst setPlacementStatus PLACED
}
puts "narrow_seed_place: $seeded cells held at their base places, $moved whose places the cut removed and $on_macro whose places a macro took to be placed again, [llength $unseeded] without a base place ($beside beside a neighbour)"
