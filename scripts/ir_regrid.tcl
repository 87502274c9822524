# Power-grid trial on a routed layout: rebuilds the grid of a copy of the
# layout from another grid script, so that sign-off's ir check can compare
# grids on the same cells and the same activity (run ir-narrow-1).
#
#   IR_ODB=in.odb IR_PDN=flow/scripts/narrow_pdn.tcl IR_OUT=DIR \
#   BASE_CORE_WIDTH=355.536 openroad -exit scripts/ir_regrid.tcl
#
# It writes IR_OUT/results/asap7/bdec/narrow/6_final.odb, a scratch layout for
#   signoff run signoff/bdec_narrow.toml --only ir -D flow=IR_OUT --out ...
# The signal wires stay as they were, so the trial layout is for the drop
# analysis only, never for DRC or hand-off. It prints the grid's shape count,
# which with the flow's own grid script must equal the input's.
foreach var {IR_ODB IR_PDN IR_OUT} {
  if {![info exists ::env($var)]} { puts "ir_regrid: $var is not set"; exit 1 }
}
read_db $::env(IR_ODB)
proc grid_shapes {} {
  set count 0
  foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] { incr count [llength [$wire getWires]] }
  }
  return $count
}
puts "ir_regrid: input grid, [grid_shapes] shapes"
source $::env(IR_PDN)
pdngen -ripup
pdngen
puts "ir_regrid: grid of $::env(IR_PDN), [grid_shapes] shapes"
file mkdir $::env(IR_OUT)/results/asap7/bdec/narrow
write_db $::env(IR_OUT)/results/asap7/bdec/narrow/6_final.odb
