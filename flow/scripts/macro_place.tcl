set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_top [expr {$core_bottom + $core_height}]

# The narrowed outline keeps the base places, so its run passes the base
# core width.
if {[info exists ::env(BASE_CORE_WIDTH)]} {
  set core_width $::env(BASE_CORE_WIDTH)
}
set channel 10.0
set narrow_edge [expr {$core_left + $core_width * 8.0 / 9.0}]

# The macro instance below a wrapper such as u_hist0.
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 821 "macro_place: no macro below $wrapper"
}

# Place a row from x (um, core relative), west to east. Each entry is a
# wrapper and its orientation, or "channel" for a pin channel, of the given
# width for channels that two macros share.
proc place_row {x edge entries {shared_width 10.0}} {
  upvar core_left core_left core_bottom core_bottom core_top core_top
  upvar channel channel narrow_edge narrow_edge dbu dbu
  set block [ord::get_db_block]
  set x [expr {$core_left + $x}]
  set shared ""
  foreach entry $entries {
    if {$entry eq "channel"} {
      if {$x > $core_left} {
        set shared $x
        set x [expr {$x + $shared_width}]
      } else {
        set x [expr {$x + $channel}]
      }
      continue
    }
    lassign $entry wrapper orientation
    set inst [find_macro $wrapper]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$edge eq "north"} {
      set y [expr {$core_top - $height}]
    } else {
      set y $core_bottom
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]

    # A channel shared by two macros keeps its room for the wires and hold
    # buffers at their pins: global placement leaves it empty.
    if {$shared ne ""} {
      set blockage [odb::dbBlockage_create $block [expr {round($shared * $dbu)}] [$box yMin] \
        [$box xMin] [$box yMax]]
      $blockage setSoft
      set shared ""
    }
    set x [expr {[$box xMax] / double($dbu)}]
  }
  if {$x + $channel > $narrow_edge} {
    utl::error FLW 822 "macro_place: row ends at $x um, within a channel of the narrowed edge"
  }
  return $x
}

# Every signal pin of both SRAMs is on its west edge, so R0 puts the pins
# west and MY puts them east. Pairs that face each other (MY, then R0) share
# one pin channel. The 84 um macros line the north and south edges in
# columns that never share x, because the core is too short to stack them.

# WEST: literal loop tables around the bit unpacker. The context map faces
# the west pins; the two symbol halves share one channel, as do limits and
# bases on the south edge below the north row.
# A shared channel takes two macros' 390 signal pins each, which leave it on
# the vertical layers. At 10 um the history and symbol channels overflowed in
# global routing (run grt-1), so those get 20 um, and limits and bases 15.
set west_end [place_row 10 north {{u_lcm R0} {u_lsym0 MY} channel {u_lsym1 R0}} 20.0]
place_row 5 south {{u_code_limits MY} channel {u_code_bases R0}} 15.0

# CENTRE: command and distance trees above the command decoder
set centre [expr {max(0.25 * $core_width, $west_end - $core_left + $channel)}]
set centre_end [place_row $centre north {{u_cds0 MY} channel {u_cds1 R0} {u_cds2 MY} channel {u_cds3 R0}}]

# EAST CENTRE: history banks below the copy engine and the dictionary pins
set history [expr {max(0.546 * $core_width, $centre_end - $core_left + $channel)}]
place_row $history south {{u_hist0 MY} channel {u_hist1 R0} {u_hist2 MY} channel {u_hist3 R0}} 20.0
