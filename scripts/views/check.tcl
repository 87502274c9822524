source [file join [file dirname [info script]] views.tcl]

set corner [setting VIEWS_CORNER {slow fast}]
set out [output_dir]
set tech_lef [input TECH_LEF]
set abstract [input VIEWS_ABSTRACT]
set netlist [input VIEWS_NETLIST]
set func_model [input VIEWS_FUNC_MODEL]
set func_min_model [input VIEWS_FUNC_MIN_MODEL]
set shift_model [input VIEWS_SHIFT_MODEL]
set mode_sdc [input VIEWS_MODE_SDC]
set latency_file [input VIEWS_LATENCY]
set report [open $out/check_$corner.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

# Range and mean of one column of {difference ... port} rows, with the port
# at the top of the range
proc spread {rows column} {
  set sorted [lsort -real -index $column $rows]
  set values [lmap row $sorted { lindex $row $column }]
  format "%+.1f to %+.1f ps, mean %+.1f (%s)" [lindex $values 0] [lindex $values end] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end end]
}

# NETLIST PORTS

set ports {}
set directions [dict create]
set declarations {}
set source [open $netlist r]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {![regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction msb lsb name]} {
    continue
  }
  lappend declarations [list $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}] $name]
  if {$msb eq ""} {
    set bits [list $name]
  } else {
    set bits {}
    for {set i [expr {min($msb, $lsb)}]} {$i <= max($msb, $lsb)} {incr i} {
      lappend bits "$name\[$i\]"
    }
  }
  foreach bit $bits {
    lappend ports $bit
    dict set directions $bit $direction
  }
}
close $source
if {![llength $ports]} {
  fail "$netlist declares no ports"
}

# ABSTRACT

read_lef $tech_lef
read_lef $abstract
set master [[ord::get_db] findMaster bdec]
if {$master eq "NULL"} {
  fail "$abstract has no macro bdec"
}
set width [$master getWidth]
set height [$master getHeight]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Every signal pin sits on the outline.
set edges [dict create west {} north {} east {} south {}]
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  lappend pins $name
  set edge ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $width} {
        set edge east
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box yMax] == $height} {
        set edge north
      }
    }
  }
  if {$edge eq ""} {
    fail "pin $name of the abstract is not on the outline"
  }
  dict lappend edges $edge $name
}
set missing [lmap port $ports { if {$port in $pins} continue; set port }]
set extra [lmap pin $pins { if {$pin in $ports} continue; set pin }]
if {[llength $missing] || [llength $extra]} {
  fail "abstract and netlist differ: not in the abstract [lrange $missing 0 9], not in the netlist [lrange $extra 0 9]"
}
note [format "abstract: %.3f x %.3f um, %d signal pins, the netlist's ports exactly" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $pins]]
dict for {edge names} $edges {
  set buses [lsort -unique [lmap name $names { regsub {\[\d+\]$} $name {} }]]
  note [format "  %-5s %3d pins: %s" $edge [llength $names] [join $buses " "]]
}

# TIMING MODELS

proc count_arcs {model} {
  set library [file rootname [file tail $model]]
  set cell [lindex [get_lib_cells -quiet $library/bdec] 0]
  if {$cell eq ""} {
    fail "$model has no cell bdec in library $library"
  }
  set arcs [dict create setup 0 hold 0 {Reg Clk to Q} 0 combinational 0]
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    if {[dict exists $arcs $role]} {
      dict incr arcs $role
    }
  }
  note [format "%s: arcs %d setup, %d hold, %d clock to output, %d input to output" $library \
    [dict get $arcs setup] [dict get $arcs hold] [dict get $arcs {Reg Clk to Q}] [dict get $arcs combinational]]
  if {[dict get $arcs setup] == 0 || [dict get $arcs {Reg Clk to Q}] == 0} {
    fail "$model has no setup or no clock-to-output arc"
  }
}

# The top is timed with the functional model, its min library read as
# such, as a top reads them. The shift models are counted once the timing
# below is done, since the top links to the last library that holds the
# cell.
read_liberty -max $func_model
count_arcs $func_model
read_liberty -min $func_min_model
count_arcs $func_min_model

# BLOCK IN A TOP

# A top that holds the block alone, port to port
set wrapper $out/work/bdec_top_$corner.v
set file [open $wrapper w]
set names [lmap declaration $declarations { lindex $declaration 2 }]
puts $file "module bdec_top ([join $names ", "]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $file "  $direction $range$name;"
}
puts $file "  bdec u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] ", "]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design bdec_top

# The top times the block's ports as the block's own SDC does, with its
# registers clocked at the block's mean clock arrival and no cell library
# of its own. The AXI4-Lite ports move to clk, with the budget that leaves
# the same internal time and the larger uncertainty.
set source [open $latency_file r]
set text [read $source]
close $source
if {![regexp {mean (-?[0-9.]+) ps} $text -> mean]} {
  fail "$latency_file gives no mean clock arrival"
}
set references [dict create]
foreach {match pin early late} [regexp -all -inline -line {^reference (\S+): early (-?[0-9.]+) ps, late (-?[0-9.]+) ps$} $text] {
  dict set references $pin [list $early $late]
}
set top_sdc $out/work/bdec_top_$corner.sdc
set source [open $mode_sdc r]
set text [read $source]
close $source
if {![regexp {create_clock -name clk -period ([0-9.]+)} $text -> period]
    || ![regexp {set_clock_uncertainty -setup ([0-9.]+) clk\n} $text -> clk_uncertainty]
    || ![regexp {set_clock_uncertainty -setup ([0-9.]+) lite_clk\n} $text -> lite_uncertainty]
    || ![regexp {name lite_clk .*-edges \{(\d+) \d+ (\d+)\}} $text -> first_edge third_edge]} {
  fail "$mode_sdc lacks the clocks of mode func"
}
set lite_shift [expr {($third_edge - $first_edge) / 2.0 * $period - $period - ($lite_uncertainty - $clk_uncertainty)}]
set file [open $top_sdc w]
set reference_of [dict create]
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
        $line -> direction value clock side options reference target]} {
    if {![dict exists $references $reference] || ![regexp {^\[get_ports \{([^\}]*)\}\]$} $target -> port]} {
      fail "$latency_file gives no arrival at $reference, or $line names no single port"
    }
    dict set reference_of $port $side $reference
    if {$clock eq "lite_clk" && $side eq "max"} {
      set value [expr {$value - $lite_shift}]
    }
    set value [expr {$direction eq "input" ? $value + $mean : $value - $mean}]
    puts $file "set_${direction}_delay $value -clock \[get_clocks {clk}\] -$side $options $target"
  } elseif {[regexp {lite_clk|get_lib_cells|get_pins|^current_design|^set_driving_cell} $line]} {
    continue
  } else {
    puts $file $line
  }
}
close $file
read_sdc $top_sdc

# The models carry the block's derates in their arcs, so the top's derates
# must not fall on the block's instance a second time.
set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
set_timing_derate -late -cell_delay 1.0 [get_cells u_block]

# ARCS

report_dcalc -from u_block/clk -to u_block/m_axis_tvalid -digits 1
report_dcalc -from u_block/clk -to u_block/s_axis_tvalid -digits 1

# AGAINST SIGN-OFF

# Sign-off lists each endpoint's worst path. An output port's slack is
# exact there; an input port's is the worst of the endpoints whose worst
# path starts at it.
if {[info exists ::env(VIEWS_SIGNOFF)] && $::env(VIEWS_SIGNOFF) ne ""} {
  set signoff_corner [dict get {slow SS fast FF} $corner]
  set side [dict get {slow max fast min} $corner]
  set facts $::env(VIEWS_SIGNOFF)/timing/func/$signoff_corner/sta.tsv
  if {![file readable $facts]} {
    fail "no sign-off timing at $facts"
  }
  set signoff [dict create]
  set source [open $facts r]
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
      continue
    }
    lassign $fields - - role is_port slack endpoint startpoint
    set port [expr {$is_port ? $endpoint : $startpoint}]
    if {![dict exists $directions $port]} {
      continue
    }
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $signoff $port] || $slack < [dict get $signoff $port]} {
      dict set signoff $port $slack
    }
  }
  close $source
  if {![dict size $signoff]} {
    fail "$facts has no port path"
  }

  # The model session's slacks at this corner, derated and then with
  # sign-off's driving cells as well. Their difference is what the driving
  # cell explains, which the models leave to the top.
  set slacks_file [input VIEWS_SLACKS]
  set session [dict create]
  set source [open $slacks_file r]
  set columns [split [gets $source] \t]
  set derated_column [lsearch $columns ${side}_derated]
  set driven_column [lsearch $columns ${side}_driven]
  if {$derated_column < 0 || $driven_column < 0} {
    fail "$slacks_file has no ${side}_derated or ${side}_driven column"
  }
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    dict set session [lindex $fields 0] [list [lindex $fields $derated_column] [lindex $fields $driven_column]]
  }
  close $source

  set property [dict get {max slack_max min slack_min} $side]
  set differences {input {} output {}}
  set residuals {input {} output {}}
  set worst {input {} output {}}
  set untimed {}
  dict for {port signoff_slack} $signoff {
    set model_slack [get_property [get_ports $port] $property]
    if {![string is double -strict $model_slack] || abs($model_slack) > 1e20} {
      lappend untimed $port
      continue
    }
    if {![dict exists $session $port] || "-" in [dict get $session $port]} {
      fail "the model session at $corner has no $side slack at $port"
    }
    lassign [dict get $session $port] derated driven
    set direction [dict get $directions $port]
    lassign [dict get $references [dict get $reference_of $port $side]] early late
    set offset [dict get [list input,max [expr {$late - $mean}] input,min [expr {$mean - $early}] \
      output,max [expr {$mean - $late}] output,min [expr {$early - $mean}]] $direction,$side]
    set difference [expr {$model_slack - $signoff_slack}]
    dict lappend differences $direction $difference
    dict lappend residuals $direction [list [expr {$difference - ($derated - $driven)}] \
      [expr {$difference - ($derated - $driven) - $offset}] [expr {$model_slack - $derated - $offset}] $port]
    set previous [dict get $worst $direction]
    if {![llength $previous] || $signoff_slack < [lindex $previous 1]} {
      dict set worst $direction [list $port $signoff_slack $model_slack]
    }
  }
  if {[llength $untimed]} {
    fail "sign-off times [llength $untimed] ports that the model leaves untimed: [lrange $untimed 0 9]"
  }

  # The top counts the budgets from the mean arrival, and the block from one
  # register's late or early arrival, so the top gains an offset at every
  # port. With that offset taken out, no port may read better in the model
  # than in the block's own derated timing, hold at the outputs included,
  # which the min library's earliest clock-to-output arcs carry. The
  # arrivals are written to 0.1 ps, hence the tolerance.
  set tolerance 0.5
  set optimistic {}
  dict for {direction values} $differences {
    if {![llength $values]} {
      continue
    }
    set values [lsort -real $values]
    set check [dict get {max setup min hold} $side]
    lassign [dict get $worst $direction] port signoff_slack model_slack
    note [format "%s %s at %s, %d %s ports: model minus sign-off %+.1f to %+.1f ps, mean %+.1f; worst in sign-off %s %.1f ps, model %.1f ps" \
      $check func $signoff_corner [llength $values] $direction \
      [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      $port $signoff_slack $model_slack]
    set rows [dict get $residuals $direction]
    note [format "  less the driving cell %s; less also the mean's offset %s" [spread $rows 0] [spread $rows 1]]
    note [format "  model minus the block's derated slack, less the mean's offset, %s" [spread $rows 2]]
    set beyond [lsort -real -decreasing -index 2 [lmap row $rows { if {[lindex $row 2] <= $tolerance} continue; set row }]]
    if {[llength $beyond]} {
      lappend optimistic [format "%s at %s, %d %s ports, up to %.1f ps (%s)" $check $signoff_corner \
        [llength $beyond] $direction [lindex $beyond 0 2] [lindex $beyond 0 3]]
    }
  }
  if {[llength $optimistic]} {
    close $report
    fail "the model is more optimistic than the block's derated timing: [join $optimistic {; }]"
  }
}

# The shift model, counted now that the top's timing is done
read_liberty $shift_model
count_arcs $shift_model
close $report
