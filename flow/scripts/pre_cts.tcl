# Before the clock tree.
#
# 1. Clock wires are estimated on M5, where the tree runs (about 19 ohm/um),
#    and not at the platform's 51 ohm/um, which overstates insertion delay.
# 2. The tree builder puts SRAM clock pins on a macro tree of their own,
#    balanced apart from the registers, so they came out clocked well before
#    their unit's flops. Their clock pins are taken off here and hung on a leaf
#    of their unit's register tree after the tree (post_cts.tcl).
# 3. A database placed with lite_clk in its SDC has it removed, so that the
#    builder sees one clock through every gate (see the constraints).

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

if {[llength [get_clocks -quiet lite_clk]]} {
  delete_generated_clock [get_clocks lite_clk]
  puts "pre_cts: lite_clk removed for the tree"
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/sram_clocks.rpt w]
array unset ::bdec_sram_clock
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 821 "pre_cts: [$inst getName]/clk is not connected"
  }
  set ::bdec_sram_clock([$inst getName]) [$net getName]
  $pin disconnect
  puts $report "[$inst getName] [$net getName]"
}
close $report
if {[array size ::bdec_sram_clock] != 13} {
  utl::error FLW 822 "pre_cts: [array size ::bdec_sram_clock] SRAM clock pins, expected 13"
}
puts "pre_cts: [array size ::bdec_sram_clock] SRAM clock pins taken off the tree"
