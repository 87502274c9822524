source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {NARROW_BASE_ODB NARROW_BASE_FLOORPLAN_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 841 "narrow_strip: $name is not set or its file is missing"
  }
}
read_db $::env(NARROW_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

# BASE PINS
# Every signal pin's layer and box, in database units, with the base die.

set die [$block getDieArea]
set pin_file [open $results/base_pins.txt w]
puts $pin_file [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    utl::error FLW 842 "narrow_strip: port [$bterm getName] has no single pin shape in the base"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  puts $pin_file [list pin [$bterm getName] [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr pin_count
}
close $pin_file
puts "narrow_strip: $pin_count base pins written"

# PHYSICAL CELLS

set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match ENDCAP* [$master getType]] ||
      [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "narrow_strip: $removed fillers, decaps and taps removed"

# BUFFERS
# Clock tree, balancing, SRAM clock taps, port, repair and hold buffers all
# go. Synthesis left none in the routed netlist, so nothing of the logic is
# lost, and the SRAM clock pins fall back onto their unit's gated clock.

remove_buffers

# The tree builder's dummy loads drive nothing once the tree is gone.
set dead 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    continue
  }
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      set loaded 1
    }
  }
  if {$outputs && !$loaded} {
    odb::dbInst_destroy $inst
    incr dead
  }
}
puts "narrow_strip: $dead unloaded cells removed"

# CHECKS
# Every SRAM clock pin is on a net again, and each chain runs from its
# scan_in to its scan_out through the flops the base stitched.

set macros 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match BUF* [$master getName]]} {
    utl::error FLW 843 "narrow_strip: buffer [$inst getName] is left"
  }
  if {[$master isBlock]} {
    if {[[$inst findITerm clk] getNet] eq "NULL"} {
      utl::error FLW 844 "narrow_strip: [$inst getName]/clk is on no net"
    }
    incr macros
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
if {$macros != 13} {
  utl::error FLW 845 "narrow_strip: $macros macros, expected 13"
}

set chain 0
set lengths {}
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$next ne ""} {
          utl::error FLW 846 "narrow_strip: net [$net getName] feeds two scan inputs"
        }
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set net [[$next findITerm QN] getNet]
    incr length
  }
  set ends [lmap bterm [$net getBTerms] {$bterm getName}]
  if {"scan_out\[$chain\]" ni $ends} {
    utl::error FLW 847 "narrow_strip: chain $chain ends at [$net getName] after $length flops, not at scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chain
}
if {$chain != 16} {
  utl::error FLW 848 "narrow_strip: $chain scan chains, expected 16"
}
puts "narrow_strip: 16 chains kept, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
puts [format "narrow_strip: %d instances, %.1f um2 with the macros" [llength [$block getInsts]] $area]

# BASE PLACES
# Each standard cell's base place, in database units, from which the
# narrowed global placement starts (narrow_seed_place.tcl).

set places_file [open $results/base_places.txt w]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  puts $places_file [list [$inst getName] {*}[$inst getLocation]]
  incr placed
}
close $places_file
puts "narrow_strip: $placed base places written"

# NARROWED OUTLINE
# Utilization is the base's floorplan-stage figure: the netlist that entered
# the base floorplan, scan flops and macros included, over the core. The
# core keeps its height and west edge, and its width is set so that this
# netlist stands at NARROW_UTILIZATION. Die margins stay as in the base.

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(NARROW_BASE_FLOORPLAN_ODB)
set base_floorplan [[$base_db getChip] getBlock]
set frozen_area 0.0
foreach inst [$base_floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match ENDCAP* [$master getType]] ||
      [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set frozen_area [expr {$frozen_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
odb::dbDatabase_destroy $base_db

set core [$block getCoreArea]
set site_width [expr {[[lindex [$block getRows] 0] getSpacing] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set base_width [expr {[$core dx] / double($dbu)}]
set east_margin [expr {([$die xMax] - [$core xMax]) / double($dbu)}]
set utilization $::env(NARROW_UTILIZATION)

set width [expr {$frozen_area / ($utilization / 100.0 * $core_height)}]
set width [expr {round($width / $site_width) * $site_width}]
set core_right [expr {$core_left + $width}]
set die_right [expr {$core_right + $east_margin}]
set die_top [expr {[$die yMax] / double($dbu)}]

puts [format "narrow_strip: base floorplan netlist %.1f um2, %.2f%% of the base core %.3f x %.3f um" \
  $frozen_area [expr {100.0 * $frozen_area / ($base_width * $core_height)}] $base_width $core_height]
puts [format "narrow_strip: narrowed core %.3f um wide at %.2f%% (%.2f%% for the stripped netlist), strip %.3f um" \
  $width [expr {100.0 * $frozen_area / ($width * $core_height)}] \
  [expr {100.0 * $area / ($width * $core_height)}] [expr {$base_width - $width}]]
puts [format "narrow_strip: die 0 0 %.3f %.3f, core %.3f %.3f %.3f %.3f" \
  $die_right $die_top $core_left $core_bottom $core_right $core_top]

set outline [open $results/outline.mk w]
puts $outline [format "export DIE_AREA = 0 0 %.3f %.3f" $die_right $die_top]
puts $outline [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts $outline [format "export BASE_CORE_WIDTH = %.3f" $base_width]
close $outline

# NETLIST FOR THE FLOORPLAN
# The flow's first step reads its netlist from 1_2_yosys.v.

write_verilog $results/1_2_yosys.v
file copy -force $::env(SDC_FILE) $results/1_2_yosys.sdc
