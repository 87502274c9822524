read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] \
    [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]
# Clock gates and buffers that drive clock nets are drawn apart; taps and
# fillers are left out.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line macro [$inst getBBox]]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match FILLER* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  set kind cell
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set kind clock
    }
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $out [box_line pin [$bpin getBBox]]
  }
}
close $out
