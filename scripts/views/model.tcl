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

set derated [port_slacks]
unset_timing_derate
set nominal [port_slacks]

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
# the slack that the derates take at that port. One delay table serves both
# max and min, so the slow model's clock-to-output arcs carry the late loss,
# for setup at the top, and the fast model's the early loss, for hold. The
# slow model is then optimistic for hold at the outputs, and the fast model
# for setup there. A loss below zero is not applied, so no arc is less
# pessimistic than its nominal value.
set shifts [dict create]
foreach port [dict keys $nominal] {
  lassign [dict get $nominal $port] max_nominal min_nominal
  lassign [dict get $derated $port] max_derated min_derated
  set late [expr {$max_nominal eq "-" || $max_derated eq "-" ? "-" : max(0.0, $max_nominal - $max_derated)}]
  set early [expr {$min_nominal eq "-" || $min_derated eq "-" ? "-" : max(0.0, $min_nominal - $min_derated)}]
  dict set shifts $port setup $late
  dict set shifts $port hold $early
  if {$corner eq "slow"} {
    dict set shifts $port output $late
  } else {
    dict set shifts $port output [expr {$early eq "-" ? "-" : -$early}]
  }
}

set source [open $nominal_model r]
set target [open $out/bdec_${mode}_${corner}.lib w]
set counts [dict create setup {} hold {} output {}]
set pin ""
set arc_shift ""
set shift ""
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
    set arc_shift ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
    switch -glob $timing_type {
      setup_* { set kind setup }
      hold_* { set kind hold }
      *_edge { set kind output }
      *_clock_tree_path { set kind "" }
      default { fail "$nominal_model has a $timing_type arc at $pin, which no port slack covers" }
    }
    set arc_shift ""
    if {$kind ne ""} {
      if {![dict exists $shifts $pin] || [dict get $shifts $pin $kind] eq "-"} {
        fail "$pin has a $kind arc in the model but no slack of that side in the block"
      }
      set arc_shift [dict get $shifts $pin $kind]
      dict lappend counts $kind $arc_shift
    }
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line]} {
    set shift $arc_shift
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail] && $shift ne ""} {
    set values [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }]
    set line $head[join $values ,]$tail
    set shift ""
  } elseif {$shift ne "" && [string match *values* $line]} {
    fail "$nominal_model has a table at $pin that is not one line"
  }
  puts $target $line
}
close $source
close $target

set summary {}
dict for {kind values} $counts {
  if {![llength $values]} {
    fail "no $kind arc of $nominal_model took a derate"
  }
  set values [lsort -real $values]
  lappend summary [format "%s %d arcs %+.1f to %+.1f ps" [dict get {setup setup hold hold output {clock to output}} $kind] \
    [llength $values] [lindex $values 0] [lindex $values end]]
}
puts "bdec_${mode}_${corner}: derates added, [join $summary {, }]"
