source [file join [file dirname [info script]] views.tcl]

set odb [input VIEWS_ODB]
set mode [setting VIEWS_MODE {func shift}]
set corner [setting VIEWS_CORNER {slow fast}]
set out [output_dir]
set mode_sdc [input VIEWS_MODE_SDC]
set spef [input VIEWS_SPEF]

# MODEL SDC

set source [open $mode_sdc r]
set text [read $source]
close $source

# The AXI4-Lite port budgets move to clk with the same internal time, one
# clk period less and less the larger lite_clk setup uncertainty, as in the
# views' check. write_timing_model sets port delays aside, so only the port
# slacks below see them.
set lite_shift 0
if {[regexp {name lite_clk } $text]} {
  if {![regexp {create_clock -name clk -period ([0-9.]+)} $text -> period]
      || ![regexp {set_clock_uncertainty -setup ([0-9.]+) clk\n} $text -> clk_uncertainty]
      || ![regexp {set_clock_uncertainty -setup ([0-9.]+) lite_clk\n} $text -> lite_uncertainty]
      || ![regexp {name lite_clk .*-edges \{(\d+) \d+ (\d+)\}} $text -> first_edge third_edge]} {
    fail "$mode_sdc lacks the clocks of mode func"
  }
  set lite_shift [expr {($third_edge - $first_edge) / 2.0 * $period - $period - ($lite_uncertainty - $clk_uncertainty)}]
}

# Derived from the mode's SDC with two changes. The input driving cells go,
# because write_timing_model would count the clock port's driver into every
# arc, and the top has its own. The AXI4-Lite clock goes, because a clock
# generated inside the block has no port, so write_timing_model drops every
# arc that it captures or launches. Those registers are then timed on clk,
# whose gated edges they take.
# The derates and the driving cells are also copied to a file of their own,
# which puts the block back in sign-off's conditions once the model is
# written.
set model_sdc $out/work/${mode}_${corner}_model.sdc
set signoff_sdc $out/work/${mode}_${corner}_signoff.sdc
set kept 0
set dropped 0
set moved 0
set target [open $model_sdc w]
set signoff_target [open $signoff_sdc w]
foreach line [split $text \n] {
  if {[string match set_timing_derate* $line]} {
    puts $signoff_target $line
  }
  if {[string match set_driving_cell* $line]} {
    puts $signoff_target $line
    incr dropped
  } elseif {[regexp {^(set_(?:input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{lite_clk\}\] -(min|max) (.*)$} \
               $line -> command value side options]} {
    if {$side eq "max"} {
      set value [expr {$value - $lite_shift}]
    }
    puts $target "$command $value -clock \[get_clocks {clk}\] -$side $options"
    incr moved
  } elseif {[regexp {(^|\s|\{)lite_clk(\}|\s|$)} $line]} {
    incr dropped
  } else {
    puts $target $line
    incr kept
  }
}
close $target
close $signoff_target
if {$kept == 0 || $dropped == 0} {
  fail "$mode_sdc gave $kept lines to keep and $dropped to drop"
}
if {$mode eq "func" && $moved == 0} {
  fail "$mode_sdc has no AXI4-Lite port budget on lite_clk"
}

# DESIGN AT ONE CORNER

# One corner a session, because with several loaded the fast model can
# take the slow clock-to-output.
read_db $odb
read_corner $corner
read_spef $spef
read_sdc $model_sdc
set_propagated_clock [all_clocks]
check_clocked

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# CLOCK LATENCY

# The model carries the tree's insertion delay in its arcs. The top needs
# the spread and the mean to balance its own registers.
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  lappend arrivals [expr {($early + $late) / 2.0}]
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set report [open $out/bdec_${mode}_${corner}.latency w]
puts $report [format "clk %s %s: %d register clock pins, mean %.1f ps, first %.1f ps, last %.1f ps" \
  $mode $corner [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end]]
close $report

# NOMINAL MODEL

set nominal_model $out/work/bdec_${mode}_${corner}_nominal.lib
write_timing_model -library_name bdec_${mode}_${corner} -cell_name bdec $nominal_model

# PORT SLACKS

# The worst slack at a port pin is the worst of every path through it,
# which for an input is every path that starts there.
proc port_slacks {} {
  set slacks [dict create]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set values {}
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack -
      }
      lappend values $slack
    }
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}

# Arrival at a port of the worst path of one side (max or min) that ends
# with the given edge there, or - where no path ends so
proc port_arrival {port side edge} {
  set ends [find_timing_paths -path_delay $side -${edge}_to $port -group_path_count 1]
  if {![llength $ends]} {
    return -
  }
  set points [get_property [lindex $ends 0] points]
  return [get_property [lindex $points end] arrival]
}

# The earliest arrival at each output, derated, and the latest, nominal,
# which is the path that write_timing_model gives the output's arc
proc output_arrivals {side} {
  set arrivals [dict create]
  foreach port [all_outputs] {
    dict set arrivals [get_full_name $port] \
      [list [port_arrival $port $side rise] [port_arrival $port $side fall]]
  }
  return $arrivals
}

set derated [port_slacks]
set early_arrivals [output_arrivals min]
unset_timing_derate
set nominal [port_slacks]
set late_arrivals [output_arrivals max]

# The budgets count from one register's late arrival for max and its early
# one for min, where the top counts from the mean. The check needs both.
set references [lsort -unique [lmap {match pin} \
  [regexp -all -inline {reference_pin \[get_pins \{([^\}]*)\}\]} $text] { set pin }]]
set report [open $out/bdec_${mode}_${corner}.latency a]
foreach name $references {
  set pin [get_pins $name]
  puts $report [format "reference %s: early %.1f ps, late %.1f ps" $name \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $report

read_sdc $signoff_sdc
set driven [port_slacks]

set directions [dict create]
foreach port [all_outputs] {
  dict set directions [get_full_name $port] output
}
set report [open $out/bdec_${mode}_${corner}.slacks w]
puts $report [join {port direction max_nominal max_derated max_driven min_nominal min_derated min_driven} \t]
foreach port [dict keys $nominal] {
  set direction [expr {[dict exists $directions $port] ? "output" : "input"}]
  lassign [dict get $nominal $port] max_nominal min_nominal
  lassign [dict get $derated $port] max_derated min_derated
  lassign [dict get $driven $port] max_driven min_driven
  puts $report [join [list $port $direction $max_nominal $max_derated $max_driven $min_nominal $min_derated $min_driven] \t]
}
close $report

# DERATED MODEL

# write_timing_model sets the SDC's derates aside, so each port's arcs get
# the slack that the derates take at that port. A loss below zero is not
# applied, so no arc is less pessimistic than its nominal value.
# Each clock-to-output arc of write_timing_model holds the latest path to
# its output, and one delay table serves both max and min. So the model
# comes in two libraries of the same cell: bdec_MODE_CORNER.lib, whose
# clock-to-output arcs carry the late loss, for max (setup) timing, and
# bdec_MODE_CORNER_min.lib, whose clock-to-output arcs are moved to the
# derated earliest path, rising and falling edge each on its own, for min
# (hold) timing. Both carry the same setup and hold constraints. A top reads
# the second as the min library of the first (read_liberty -min in
# OpenSTA). Two arcs in one library do not serve: OpenSTA times the first
# of two arcs between the same pins for both max and min. Both arcs leave
# an output through its one driving cell, so the load tables keep their
# shape; the transition tables are those of the latest path in both.
set shifts [dict create]
foreach port [dict keys $nominal] {
  lassign [dict get $nominal $port] max_nominal min_nominal
  lassign [dict get $derated $port] max_derated min_derated
  set late [expr {$max_nominal eq "-" || $max_derated eq "-" ? "-" : max(0.0, $max_nominal - $max_derated)}]
  set early [expr {$min_nominal eq "-" || $min_derated eq "-" ? "-" : max(0.0, $min_nominal - $min_derated)}]
  dict set shifts $port setup $late
  dict set shifts $port hold $early
  dict set shifts $port output $late
  if {[dict exists $early_arrivals $port]} {
    foreach edge {rise fall} index {0 1} {
      set first [lindex [dict get $early_arrivals $port] $index]
      set last [lindex [dict get $late_arrivals $port] $index]
      dict set shifts $port early_$edge [expr {$first eq "-" || $last eq "-" ? "-" : min(0.0, $first - $last)}]
    }
  }
}

# Copies one timing group's lines, adding a shift to each delay or
# constraint table: cell_rise and rise_constraint take rise_shift,
# cell_fall and fall_constraint fall_shift.
proc shifted_group {lines rise_shift fall_shift} {
  set result {}
  set shift ""
  foreach line $lines {
    if {[regexp {^\s*(cell_rise|rise_constraint)\(} $line]} {
      set shift $rise_shift
    } elseif {[regexp {^\s*(cell_fall|fall_constraint)\(} $line]} {
      set shift $fall_shift
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail] && $shift ne ""} {
      set values [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }]
      set line $head[join $values ,]$tail
      set shift ""
    } elseif {$shift ne "" && [string match *values* $line]} {
      fail "a table at $::pin is not one line"
    }
    lappend result $line
  }
  return $result
}

set source [open $nominal_model r]
set target [open $out/bdec_${mode}_${corner}.lib w]
set min_target [open $out/bdec_${mode}_${corner}_min.lib w]
set counts [dict create setup {} hold {} output {} early {}]
set pin ""
set group {}
set depth 0
set named 0
while {[gets $source line] >= 0} {
  if {$depth == 0 && [regexp {^(\s*library\s*\(\s*"?)([^")\s]+)("?\s*\)\s*\{\s*)$} $line -> head name tail]} {
    puts $target $line
    puts $min_target $head${name}_min$tail
    incr named
    continue
  }
  if {$depth == 0 && [regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
    puts $target $line
    puts $min_target $line
    continue
  }
  if {$depth == 0 && ![regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
    puts $target $line
    puts $min_target $line
    continue
  }
  # A timing group is gathered whole, then written with its shifts.
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} {
    continue
  }
  if {![regexp {\n\s*timing_type : (\w+);} \n[join $group \n] -> timing_type]} {
    fail "$nominal_model has a timing group at $pin without a timing type"
  }
  switch -glob $timing_type {
    setup_* { set kind setup }
    hold_* { set kind hold }
    *_edge { set kind output }
    *_clock_tree_path { set kind "" }
    default { fail "$nominal_model has a $timing_type arc at $pin, which no port slack covers" }
  }
  if {$kind eq ""} {
    puts $target [join $group \n]
    puts $min_target [join $group \n]
  } else {
    if {![dict exists $shifts $pin] || [dict get $shifts $pin $kind] eq "-"} {
      fail "$pin has a $kind arc in the model but no slack of that side in the block"
    }
    set shift [dict get $shifts $pin $kind]
    dict lappend counts $kind $shift
    set lines [join [shifted_group $group $shift $shift] \n]
    puts $target $lines
    if {$kind eq "output"} {
      if {![dict exists $shifts $pin early_rise] || [dict get $shifts $pin early_rise] eq "-"
          || [dict get $shifts $pin early_fall] eq "-"} {
        fail "$pin has a clock-to-output arc in the model but no earliest path in the block"
      }
      set rise [dict get $shifts $pin early_rise]
      set fall [dict get $shifts $pin early_fall]
      dict lappend counts early [expr {min($rise, $fall)}]
      set lines [join [shifted_group $group $rise $fall] \n]
    }
    puts $min_target $lines
  }
  set group {}
}
close $source
close $target
close $min_target
if {$depth != 0 || [llength $group]} {
  fail "$nominal_model ends inside a timing group"
}
if {$named != 1} {
  fail "$nominal_model has $named library groups where one was expected"
}

set summary {}
dict for {kind values} $counts {
  if {![llength $values]} {
    fail "no $kind arc of $nominal_model took a derate"
  }
  set values [lsort -real $values]
  lappend summary [format "%s %d arcs %+.1f to %+.1f ps" [dict get {setup setup hold hold output {clock to output} early {earliest clock to output (min library)}} $kind] \
    [llength $values] [lindex $values 0] [lindex $values end]]
}
puts "bdec_${mode}_${corner}: derates added, [join $summary {, }]"
