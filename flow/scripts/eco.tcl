# ECO stage, second session of a round: repairs what misses on the
# extraction of the round's input database (BDEC_ECO_INPUT; the round's
# first session, eco_extract.tcl, or sign-off's own parasitics), routes
# again what the repair touched, and writes 5_route.odb. Where nothing
# misses it writes the input unchanged and 5_4_eco.clean, which ends the
# rounds. It extracts nothing itself (see eco_lib.tcl); eco_check.tcl
# reports the last round's result.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
load_design $::env(BDEC_ECO_INPUT) 5_route.sdc

set block [ord::get_db_block]
set hold_margin $::env(HOLD_SLACK_MARGIN)

# Setup is repaired to a margin, in ps: in run signoff-6 the routed result
# of a repair read 13 ps below the repair's own figure on the same
# extraction.
set setup_margin 10
# Nets over new or moved cells are routed again, and every net keeps its
# guide: the configuration that routed clean in run signoff-6. Scratch runs
# may set BDEC_ECO_CROSSING or BDEC_ECO_ALL_GUIDES to 0.
foreach {name default} {BDEC_ECO_CROSSING 1 BDEC_ECO_ALL_GUIDES 1} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $default
  }
}
eco_constraints

# With BDEC_ECO_SPEF_DIR set to a sign-off run's parasitics folder, the
# repair reads sign-off's own extraction of this layout (SS.spef for the slow
# corner, FF.spef for the fast one), so that it sees the misses that sign-off
# reported. Otherwise it reads session 1's extraction.
if {[info exists ::env(BDEC_ECO_SPEF_DIR)] && $::env(BDEC_ECO_SPEF_DIR) ne ""} {
  eco_read_spef [file join $::env(BDEC_ECO_SPEF_DIR) SS.spef] \
    [file join $::env(BDEC_ECO_SPEF_DIR) FF.spef]
} else {
  set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  eco_read_spef $spef $spef
}
lassign [eco_report before] setup hold slews

# The extraction is sign-off's own method, and the flow's one mode times scan
# hops against functional paths too: on signoff-4's layout it read the same
# setup as sign-off and hold 8.7 ps below sign-off's worst mode (run eco-3).
# So where nothing misses here the stage leaves the layout alone, and
# sign-off judges it; each of the stage's detailed routes visits the whole
# die (45 minutes an iteration at 6 threads in run eco-3). Once it repairs
# anything, hold is repaired to the flow's 10 ps margin.
if {$setup >= 0 && $hold >= 0 && $slews == 0} {
  puts "eco: nothing to repair, the routed database goes on unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  close [open $::env(RESULTS_DIR)/5_4_eco.clean w]
  exit
}

# REPAIR

# An instance's state: master, place, orientation and the net on each pin.
# The nets count because setup repair may swap an instance's like pins
# without moving it, which leaves each net's wires on the other pin.
proc inst_state {inst} {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [inst_state $inst]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# The guides of a routed net no longer reach every pin (RSZ-0074), so setup
# is repaired by sizing and Vt only. Pin swaps are left out: the parasitics
# read from the SPEF keep each pin's node, so a swap's gain is misjudged; in
# run signoff-6 a swap read +14 ps in the repair and gave +2 ps once routed.
# Slew and capacitance misses: buffering on the parasitics read above
# (EST-0027 warns that they came from a file; the repair serves).
if {$slews > 0} {
  repair_design -slew_margin 0 -cap_margin 0 -verbose
}
if {$setup < 0} {
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -verbose \
    -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING

# Nets with a new, resized, moved or swapped pin, nets left with one pin,
# and nets left with no wire
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {([$net getWire] ne "NULL" && $pins < 2) || ([$net getWire] eq "NULL" && $pins >= 2)} {
    dict set touched [$net getName] $net
  }
}

# Nets whose wires on M1, V1, M2 or V2 cross a cell that the ECO placed,
# resized or moved. Their wires would short the new pins or take the tracks
# over them, so they are routed again too. Without this the first pass of the
# detailed route left 1,137 violations on signoff-4's layout (run eco-3).
proc low_wire_nets_over {block boxes touched} {
  set tech [ord::get_db_tech]
  set low {}
  foreach name {M1 V1 M2 V2} {
    lappend low [$tech findLayer $name]
  }
  # The cells' boxes in 5 um buckets
  set step 5000
  set grid [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set gx [expr {$x0 / $step}]} {$gx <= $x1 / $step} {incr gx} {
      for {set gy [expr {$y0 / $step}]} {$gy <= $y1 / $step} {incr gy} {
        dict lappend grid $gx,$gy $box
      }
    }
  }
  set found [dict create]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $itr begin $wire
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $pshape]} {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} {
            continue
          }
        } elseif {[$shape getTechLayer] ni $low} {
          continue
        }
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set gx [expr {$sx0 / $step}]} {!$hit && $gx <= $sx1 / $step} {incr gx} {
          for {set gy [expr {$sy0 / $step}]} {!$hit && $gy <= $sy1 / $step} {incr gy} {
            if {![dict exists $grid $gx,$gy]} {
              continue
            }
            foreach box [dict get $grid $gx,$gy] {
              lassign $box x0 y0 x1 y1
              if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 3] eq [lrange [inst_state $inst] 0 3]} {
    continue
  }
  set box [$inst getBBox]
  # 0.1 um around the cell, for spacing to its pins
  lappend boxes [list [expr {[$box xMin] - 100}] [expr {[$box yMin] - 100}] \
    [expr {[$box xMax] + 100}] [expr {[$box yMax] + 100}]]
}
set crossing [low_wire_nets_over $block $boxes $touched]
puts "eco: [llength $boxes] cells placed, resized or moved; [dict size $crossing] more nets cross them below M3"
if {$::env(BDEC_ECO_CROSSING)} {
  dict for {name net} $crossing {
    dict set touched $name $net
  }
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"

# The increment is routed over every net's guides, which already report
# congestion at the SRAM pin edges (GRT-0116); detailed routing settles it.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every net keeps its guide. The routed database holds each net's guide, and
# detailed_route lays again every net that has one (run eco-1), which costs
# about what the routing stage's own detailed route does. With the guides
# of the untouched nets cleared, the router ripped up such a net where it
# found a violation and could not lay it again: on signoff-5's layout its
# first iteration ended on "checkConnectivity break, net s_axil_wdata[25]",
# a net the ECO had not touched. That route, and every variant of it in
# run eco-4, ran on wires that extraction in the same session had rewritten,
# which alone grows the first iteration to over a million violations (run
# eco-5); the guides are kept all the same, as the documented ECO round
# keeps them.

if {!$::env(BDEC_ECO_ALL_GUIDES)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      $net clearGuides
    }
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# A diode added now would land on a net without a guide, which detailed
# routing would leave open, so antennas are only checked here.
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
