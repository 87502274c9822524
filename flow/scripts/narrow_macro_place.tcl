# The rows are placed as in the base (macro_place.tcl with the base core
# width), and must then end a channel short of the narrowed core's own east
# edge, which lies a little east of the base's cut line.
source [file join [file dirname [info script]] macro_place.tcl]

# THE HISTORY ROW, DERIVED AGAIN FOR THE NARROWED CORE
# Every read-data sink of the four history banks stands east of the
# easternmost bank (1,024 sink pins at x 300 to 320 um, in the base and in
# the narrowed placement held to the base's places), where the copy engine
# takes the read data. In the base's row that bank's pins face west, so all
# four banks' read data cross it eastward on the one horizontal layer above
# it. In the narrowed core the column east of the row is 16.8 um wide where
# the base's was 52.5 um, and the tree stage's global route overflowed over
# that bank (492 at x 280 to 310 um, y under 60 um; run narrow-2); keeping
# the removed strip's cells out of the column did not clear it (run
# narrow-3). So here the easternmost bank faces east (MY), with its pins in
# the column beside the sinks; its neighbour keeps a pin channel of its own
# (10 um, one macro's pins); and the row starts a channel east of the
# centre row, as far west as DR-8 allows.
set history_row_box {}
foreach wrapper {u_hist0 u_hist1 u_hist2 u_hist3} {
  set box [[find_macro $wrapper] getBBox]
  lappend history_row_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set row_x0 [tcl::mathfunc::min {*}[lmap {a b c d} $history_row_box {set a}]]
set row_x1 [tcl::mathfunc::max {*}[lmap {a b c d} $history_row_box {set c}]]
set row_y1 [tcl::mathfunc::max {*}[lmap {a b c d} $history_row_box {set d}]]
# The base row's channel blockages go with it.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $row_x0 && [$box xMax] <= $row_x1 && [$box yMax] <= $row_y1} {
    odb::dbBlockage_destroy $blockage
  }
}
# place_macro counts a placed macro's own box as an overlap (MPL-0041), so
# the banks are unplaced first.
foreach wrapper {u_hist0 u_hist1 u_hist2 u_hist3} {
  [find_macro $wrapper] setPlacementStatus NONE
}
set history [expr {$centre_end - $core_left + $channel}]
set pair_end [place_row $history south {{u_hist0 MY} channel {u_hist1 R0} {u_hist2 MY}} 20.0]
place_row [expr {$pair_end - $core_left}] south {channel {u_hist3 MY}} 10.0
puts [format "narrow_macro_place: history row from x %.1f um, the easternmost bank facing east" \
  [expr {$core_left + $history}]]

set core_right [$core xMax]
set east_end 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east_end [expr {max($east_end, [[$inst getBBox] xMax])}]
  }
}
set margin [expr {($core_right - $east_end) / double($dbu)}]
if {$margin < $channel} {
  utl::error FLW 861 [format "narrow_macro_place: macros end %.1f um west of the core edge, less than a %.0f um channel" \
    $margin $channel]
}
puts [format "narrow_macro_place: macros end at x %.1f um, %.1f um west of the core edge at %.1f um" \
  [expr {$east_end / double($dbu)}] $margin [expr {$core_right / double($dbu)}]]
