# Global placement of the narrowed block from the base's places, in place of
# the flow's global placement step (make narrow_global_place).
#
# Every cell that lies inside the narrowed core in the base is held at its
# base place (narrow_seed_place.tcl), and global placement places only the
# cells whose places the cut removed, with the port and repair buffers, in
# the room between the held cells. The held cells then move again only in
# the flow's later steps (detailed placement, repair, the tree stage).
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_2_place_iop.odb 2_floorplan.sdc

source [file join [file dirname [info script]] narrow_seed_place.tcl]

set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
buffer_ports

# The flow step's arguments
log_cmd global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -routability_driven -timing_driven -force_center_initial_place \
  -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)

foreach inst $::narrow_seed_locked {
  $inst setPlacementStatus PLACED
}
puts "narrow_place_gp: [llength $::narrow_seed_locked] held cells released"

log_cmd estimate_parasitics -placement
source_step_tcl POST GLOBAL_PLACE
orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
