# Clock stage after the ECO rounds. The tree is balanced on the global
# route (clock_grt.tcl), and a branch whose long wire reads slower once it is
# routed and extracted can end up alone at the late end of the spread (run
# signoff-12: leaf 195, 21 ps behind the next leaf at SS). The buffers that
# only that branch passes through are moved from the L and R flavours to SL,
# latest sink first, until the spread at SS is within the margin. A flavour
# swap keeps the footprint and the pins, so no wire changes.
#
# Two sessions, since extraction rewrites the wires of the database it reads
# (eco_lib.tcl): BDEC_CLOCK_VT_STEP=extract writes 5_5_clock_vt.spef from
# 5_4_eco.odb; BDEC_CLOCK_VT_STEP=swap reads it and writes 5_route.odb.
source [file join [file dirname [info script]] eco_lib.tcl]

set step $::env(BDEC_CLOCK_VT_STEP)
set input $::env(RESULTS_DIR)/5_4_eco.odb
set spef $::env(RESULTS_DIR)/5_5_clock_vt.spef

if {$step eq "extract"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_4_eco.odb 5_route.sdc
  eco_constraints
  eco_extract $spef
  exit
}
if {$step ne "swap"} {
  error "clock_vt: BDEC_CLOCK_VT_STEP is $step, not extract or swap"
}

# SLOW CORNER ONLY
# With two corners loaded a pin's arrival mixes them, so this session times
# the slow corner alone, as scripts/targets/skew.tcl does.
read_db $input
suppress_message STA 1212
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
set ::env(BDEC_SDC_MODE) func
set ::clock_tree_built 1
set ::bdec_sdc_extracted 1
read_sdc $::env(BDEC_SDC)
set_propagated_clock [all_clocks]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Spread in the libraries' unit (ps), each sink midway between its early and late arrival
proc clock_vt_spread {} {
  set earliest 1e9
  set latest -1e9
  set latest_pin ""
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    if {$arrival < $earliest} {
      set earliest $arrival
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
  }
  return [list [expr {$latest - $earliest}] $latest_pin]
}

# The buffers between a sink and the first cell that drives more than one
# load, the leaf buffer included
proc clock_vt_branch {pin} {
  set branch {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $branch] > 0 && [llength $loads] > 1} {
      break
    }
    lappend branch $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  return $branch
}

# The margin leaves room under the 80 ps target for the typical and fast
# corners, whose spread follows the slow one's.
set target 70.0
set block [ord::get_db_block]
set db [ord::get_db]
set swaps 0
lassign [clock_vt_spread] spread latest_pin
puts [format "clock_vt: before: spread %.1f ps at SS, latest %s" $spread [get_full_name $latest_pin]]
while {$spread > $target && $swaps < 40} {
  set swapped 0
  foreach cell [clock_vt_branch $latest_pin] {
    set inst [$block findInst [get_full_name $cell]]
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL flavour]} {
      continue
    }
    set master [$db findMaster $flavour]
    if {$master eq "NULL"} {
      error "clock_vt: no master $flavour"
    }
    $inst swapMaster $master
    puts "clock_vt: [$inst getName] $name to $flavour"
    incr swaps
    set swapped 1
    break
  }
  if {!$swapped} {
    puts "clock_vt: every buffer of the branch of [get_full_name $latest_pin] is SL already"
    break
  }
  lassign [clock_vt_spread] spread latest_pin
}
puts [format "clock_vt: after: spread %.1f ps at SS, latest %s, %d buffers swapped" \
  $spread [get_full_name $latest_pin] $swaps]

# The faster branch moves its sinks' capture and launch earlier, so slack at
# SS is checked here and on both corners by the stage's last session.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "clock_vt: setup %.1f ps, hold %.1f ps at SS" $setup $hold]
if {$setup < 0 || $hold < 0} {
  error "clock_vt: the swaps leave a timing miss at SS"
}
write_db $::env(RESULTS_DIR)/5_route.odb
