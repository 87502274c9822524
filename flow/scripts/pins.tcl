set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# The narrowed outline keeps the base places of the north and south pins,
# so its run passes the base core width.
if {[info exists ::env(BASE_CORE_WIDTH)]} {
  set core [$block getCoreArea]
  set die_width [expr {$die_width - [$core dx] / double($dbu) + $::env(BASE_CORE_WIDTH)}]
}

# Port names in bus order, for a list of patterns.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread pins evenly from start to end (um) along one edge, on the track grid.
proc place_edge {edge layer names start end} {
  upvar die_right die_right die_height die_height
  set pitch 0.048
  set offset 0.012
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$start + $i * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along]; set size {0.192 0.024} }
      east  { set location [list $die_right $along]; set size {0.192 0.024} }
      south { set location [list $along 0]; set size {0.024 0.192} }
      north { set location [list $along $die_height]; set size {0.024 0.192} }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# WEST: AXI4-Lite below the compressed input
set west [ports_matching {lite_rst_n s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*
  s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tkeep* s_axis_tdata*}]
place_edge west M4 $west [expr {0.05 * $die_height}] [expr {0.95 * $die_height}]

# North and south pins stay in the western 78% of the die, so that they keep
# their places when the outline is narrowed.

# NORTH: dictionary port above the copy engine
set north [ports_matching {m_axi_aresetn m_axi_arvalid m_axi_arready m_axi_araddr* m_axi_arlen* m_axi_arsize*
  m_axi_arburst* m_axi_rvalid m_axi_rready m_axi_rlast m_axi_rresp* m_axi_rdata*}]
place_edge north M5 $north [expr {0.56 * $die_width}] [expr {0.77 * $die_width}]

# EAST: decoded output
set east [ports_matching {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tkeep* m_axis_tdata*}]
place_edge east M4 $east [expr {0.05 * $die_height}] [expr {0.95 * $die_height}]

# SOUTH: clock near the middle of the sinks, with scan and control beside it
set south_west [ports_matching {scan_in* scan_en core_rst_n}]
place_edge south M5 $south_west [expr {0.27 * $die_width}] [expr {0.42 * $die_width}]
place_edge south M5 {clk} [expr {0.44 * $die_width}] [expr {0.44 * $die_width}]
set south_east [ports_matching {lite_clk_en irq scan_out*}]
place_edge south M5 $south_east [expr {0.46 * $die_width}] [expr {0.52 * $die_width}]
