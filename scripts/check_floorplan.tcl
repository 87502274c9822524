set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# INPUTS

foreach name {FLOORPLAN_ODB PLACED_ODB FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or its file is missing"
    exit 1
  }
}

# FLOW SETTINGS

set config [open $::env(FLOW_CONFIG)]
set settings [dict create]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach {key expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7
                        DIE_AREA {0 0 359.608 165.624} CORE_AREA {2.052 2.160 357.588 163.620}} {
  if {![dict exists $settings $key] || [dict get $settings $key] ne $expected} {
    fail "$key must be $expected in the flow settings"
  } else {
    pass "$key is $expected"
  }
}

# UTILIZATION AT THE FLOORPLAN

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
if {abs($utilization - 48.0) > 1.0} {
  fail [format "floorplan utilization %.1f%%, not 48%%" $utilization]
} else {
  pass [format "floorplan utilization %.1f%%" $utilization]
}
odb::dbDatabase_destroy $floorplan_db

# THE PLACED DATABASE

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set narrow_edge [expr {$core_left + $core_width * 8.0 / 9.0}]

set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 2.2) > 0.05} {
  fail [format "core aspect %.2f:1, not 2.2:1" $aspect]
} else {
  pass [format "core %.1f x %.1f um, aspect %.2f:1" $core_width $core_height $aspect]
}

# MACROS

# Wrapper, row and group of each SRAM.
set plan {
  u_lcm north west u_lsym0 north west u_lsym1 north west
  u_code_limits south west u_code_bases south west
  u_cds0 north centre u_cds1 north centre u_cds2 north centre u_cds3 north centre
  u_hist0 south east u_hist1 south east u_hist2 south east u_hist3 south east
}
set group_span {west {0 0.25} centre {0.24 0.55} east {0.54 0.889}}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 13} {
  fail "[llength $macros] macros, not 13"
}

set boxes {}
foreach {wrapper row group} $plan {
  set found ""
  foreach inst $macros {
    if {[regexp "^${wrapper}\[./\]" [$inst getName]]} {
      set found $inst
    }
  }
  if {$found eq ""} {
    fail "no macro below $wrapper"
    continue
  }
  set box [$found getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  set orient [$found getOrient]

  # R0 puts the pins west, MY east.
  if {$orient eq "R0"} {
    set pin_side west
  } elseif {$orient eq "MY"} {
    set pin_side east
  } else {
    fail "$wrapper is $orient, not N or FN"
    continue
  }
  if {[$found getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$wrapper is not fixed"
  }
  if {$row eq "north" && abs($top - [um [$core yMax]]) > 0.3} {
    fail "$wrapper is not on the north edge"
  }
  if {$row eq "south" && abs($bottom - [um [$core yMin]]) > 0.3} {
    fail "$wrapper is not on the south edge"
  }
  lassign [dict get $group_span $group] from to
  if {$left < $core_left + $from * $core_width || $right > $core_left + $to * $core_width} {
    fail [format "%s at x %.1f to %.1f um is outside the %s group" $wrapper $left $right $group]
  }
  if {$right + 10.0 > $narrow_edge} {
    fail [format "%s ends at %.1f um, less than a channel west of the narrowed edge at %.1f um" \
      $wrapper $right $narrow_edge]
  }
  dict set boxes $wrapper [list $left $bottom $right $top $pin_side]
  pass [format "%s %s at (%.1f, %.1f), pins %s" $wrapper $orient $left $bottom $pin_side]
}

# Pin channels: 10 um clear of every other macro and of the core edge,
# beside the pins. Tall macros of the two rows share no column.
dict for {wrapper box} $boxes {
  lassign $box left bottom right top pin_side
  if {$pin_side eq "west"} {
    set channel [list [expr {$left - 10.0}] $left]
  } else {
    set channel [list $right [expr {$right + 10.0}]]
  }
  lassign $channel channel_left channel_right
  if {$channel_left < $core_left - 0.01 || $channel_right > $core_right + 0.01} {
    fail "$wrapper pin channel leaves the core"
  }
  dict for {other other_box} $boxes {
    if {$other eq $wrapper} continue
    lassign $other_box other_left other_bottom other_right other_top
    set overlap_y [expr {min($top, $other_top) - max($bottom, $other_bottom)}]
    set overlap_x [expr {min($channel_right, $other_right) - max($channel_left, $other_left)}]
    if {$overlap_y > 0 && $overlap_x > 0.01} {
      fail "$other lies in the pin channel of $wrapper"
    }
    set tall [expr {$top - $bottom > 80 && $other_top - $other_bottom > 80}]
    set share_x [expr {min($right, $other_right) - max($left, $other_left)}]
    if {$tall && $share_x > 0 && $overlap_y > 0} {
      fail "$wrapper and $other overlap"
    } elseif {$tall && $share_x > 0} {
      fail "$wrapper and $other share a column"
    }
  }
}

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 6} {
  fail "$soft soft blockages, fewer than the six shared channels"
} else {
  pass "$soft soft blockages over shared channels"
}

# PINS

set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top [um [$die yMax]]
set die_width [expr {$die_right - $die_left}]
set sides {
  s_axis_* west s_axil_* west lite_rst_n west
  m_axi_ar* north m_axi_r* north
  m_axis_* east
  clk south core_rst_n south lite_clk_en south irq south scan_* south
}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern expected} $sides {
    if {[string match $pattern $name]} {
      set side $expected
      break
    }
  }
  if {$side eq ""} {
    fail "port $name has no planned edge"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge_found [lindex [lsort -real -index 1 [list \
    [list west [expr {abs($x - $die_left)}]] [list east [expr {abs($x - $die_right)}]] \
    [list south [expr {abs($y - $die_bottom)}]] [list north [expr {abs($y - $die_top)}]]]] 0 0]
  if {$edge_found ne $side} {
    fail "port $name is on the $edge_found edge, not $side"
  }
  if {$side in {north south} && $x > $die_left + 0.78 * $die_width} {
    fail [format "port %s at x %.1f um is east of 78%% of the width" $name $x]
  }
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    fail "port $name is on $layer"
  }
  incr placed_pins
}
pass "$placed_pins signal pins on their edges"

foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no $net supply pin"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    fail "$net pins are on [lsort -unique $layers], not M9"
  } else {
    pass "$net pins on M9"
  }
}

# The narrowed outline's cut line must fall between M9 straps, 1 um clear.
set cut_clear 1
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[um [$wire xMax]] > $narrow_edge - 1.0 && [um [$wire xMin]] < $narrow_edge + 1.0} {
        fail [format "%s M9 strap at x %.2f um meets the cut line at %.2f um" $net [um [$wire xMin]] $narrow_edge]
        set cut_clear 0
      }
    }
  }
}
if {$cut_clear} {
  pass [format "cut line at x %.2f um falls between M9 straps" $narrow_edge]
}

# SCAN FLOPS

# The net behind any buffers that repair put on it.
proc unbuffered {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  } elseif {[string match SDFH* $master]} {
    if {[unbuffered [[$inst findITerm SE] getNet]] ne $scan_enable} {
      fail "[$inst getName] SE is not on scan_en"
    }
    incr scan_flops
  } elseif {[string match ICG* $master]} {
    if {[unbuffered [[$inst findITerm SE] getNet]] ne $scan_enable} {
      fail "clock gate [$inst getName] SE is not on scan_en"
    }
  }
}
if {$scan_flops == 0} {
  fail "no scan flops"
} else {
  pass "$scan_flops scan flops, every one enabled by scan_en"
}

# SUPPLIES AND MACRO PLACES

# Every supply pin of every instance is on VDD or VSS, and every macro lies
# inside the die.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS} || ![$net isSpecial]} {
      if {$unconnected < 5} {
        fail "[$inst getName] [[$iterm getMTerm] getName] is not on a supply net"
      }
      incr unconnected
    }
  }
}
if {$unconnected == 0} {
  pass "every supply pin is on VDD or VSS"
} else {
  fail "$unconnected supply pins unconnected"
}

set outside 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] ||
      [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] is not inside the die"
    incr outside
  }
}
if {$outside == 0} {
  pass "every macro inside the die"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
