# Hand-off views

set layout_dir $::env(LAYOUT_DIR)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir
set_thread_count $::env(LAYOUT_THREADS)

proc view_log {message} {
  puts "views: $message"
}

# Write the abstract from the final database
if {$corner eq "abstract"} {
  read_db [file join $layout_dir 5_final.odb]
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
  view_log "wrote $design.lef"
  exit
}

# Load exactly one corner. With two loaded, the fast model takes the slow corner's clock to
# output times.
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db [file join $layout_dir 5_final.odb]
read_spef [file join $layout_dir 5_final.$corner.spef]

# Read the functional constraints without their input drivers. write_timing_model would count
# the clock port's driver into every arc, and the chip top times its own drivers.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

report_worst_slack -max
report_worst_slack -min
set liberty [file join $view_dir ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
view_log "wrote ${design}_$corner.lib"
