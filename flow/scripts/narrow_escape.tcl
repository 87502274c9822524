# Narrowed block, end of the routing stage: gives the flat netlist's names
# their escaped slashes again ("u_lcm\/u_macro"), the form in which OpenROAD
# reads a flat netlist and writes and reads its parasitics.
#
# narrow_names.tcl gave every cell and net the base's plain name
# ("u_lcm/u_macro") for the floorplan, placement and tree scripts, which look
# cells up by the base's names. The base's database keeps its module
# hierarchy, so a plain name resolves there; the narrowed one is flat, and
# the timing engine reads a plain slash in a SPEF name as a step down the
# hierarchy. On run narrow-4's routed layout the ECO stage's extraction
# then left every such net unannotated (warnings STA-1648 and STA-1650
# for 78,211 names) and read hold at -54.5 ps. With the names escaped
# the same SPEF, escaped alike, was read with no warning (run narrow-5).
# Netlists written from either form name the cells alike
# (\u_header_loader/_09070_), as the base's 6_final.v does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
if {[llength [$block getModInsts]]} {
  utl::error FLW 863 "narrow_escape: the narrowed database has module instances; it should be flat"
}
set escaped 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  # only plain slashes; a name already escaped stays as it is
  if {![regexp {(^|[^\\])/} $name]} {
    continue
  }
  set new [regsub -all {(^|[^\\])/} $name {\1\\/}]
  # twice, for adjacent slashes that one pass leaves
  set new [regsub -all {(^|[^\\])/} $new {\1\\/}]
  if {![$object rename $new]} {
    utl::error FLW 864 "narrow_escape: $name cannot take the name $new"
  }
  incr escaped
}
puts "narrow_escape: $escaped instances and nets escaped"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
