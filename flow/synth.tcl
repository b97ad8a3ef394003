# kenmare_kf synthesis

yosys -import
package require json

set design $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# Read the file list
set channel [open $::env(DESIGN_JSON)]
set rtl_files [dict get [json::json2dict [read $channel]] files]
close $channel

# Load kit cells and SRAMs as black boxes
set liberty_files [list $::env(SC_LIB_SLOW) {*}$::env(MACRO_LIBS_SLOW)]
set liberty_args {}
foreach liberty $liberty_files {
    read_liberty -lib $liberty
    lappend liberty_args -liberty $liberty
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# Elaborate
read_slang --top $design --keep-hierarchy --ignore-assertions --no-implicit-memories {*}$rtl_files
hierarchy -check -top $design

# Keep the listed modules as instances of their own
# Elaboration names each copy after its instance, so give the one copy its module name back.
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
foreach module $::env(SYNTH_KEEP_MODULES) {
    set copies [lsearch -all -inline -exact $modules $module]
    lappend copies {*}[lsearch -all -inline -glob $modules "$module\$*"]
    if {[llength $copies] != 1} {
        error "expected one copy of $module, found [llength $copies]: $copies"
    }
    set copy [lindex $copies 0]
    if {$copy ne $module} {
        yosys rename $copy $module
        chtype -map $copy $module
    }
    setattr -mod -set keep_hierarchy 1 $module
}

# Map to generic gates
# Keep state machines and registers behind ROMs as written, so that every register keeps its RTL name.
synth -top $design -flatten -nofsm -nordff -run :fine
tee -o $out_dir/check_rtl.txt check -assert
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Name each flop after the register it holds
yosys rename -wire t:\$_*DFF*

# Map flops
dfflibmap -liberty $::env(SC_LIB_SLOW) {*}$dont_use_args
opt
setundef -zero

# Map logic
# Yosys's own ABC script with the clock as delay target closed timing best after placement, ahead of
# pure delay and area-flow mappings. Its buffers are removed at the floorplan, where repair redoes them.
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.006"
close $channel
abc {*}$liberty_args {*}$dont_use_args -D $::env(SYNTH_CLOCK_PS) -constr $constraint_file

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
opt_clean -purge

# Check and report
tee -o $out_dir/check.txt check -mapped -assert
tee -q -o $out_dir/stat.txt stat {*}$liberty_args -top $design
tee -q -o $out_dir/stat.json stat -json {*}$liberty_args -top $design
tee -q -o $out_dir/stat_cells.json stat -json -liberty $::env(SC_LIB_SLOW) -top $design

# Summarise the cell count
# Buffers and tie cells are left out of the logic count, since placement replaces both.
set channel [open $out_dir/stat.json]
set stat [json::json2dict [read $channel]]
close $channel
set channel [open $out_dir/stat_cells.json]
set cell_area [dict get [json::json2dict [read $channel]] design area]
close $channel
set counts [dict create cells 0 logic 0 flops 0 clock_gates 0 buffers 0 ties 0 macros 0]
dict for {type count} [dict get $stat design num_cells_by_type] {
    switch -glob $type {
        RM_IHPSG13_* {set kind macros}
        sg13g2_buf_* {set kind buffers}
        sg13g2_tie* {set kind ties}
        sg13g2_*lgcp_* {set kind clock_gates}
        sg13g2_*df* {set kind flops}
        sg13g2_* {set kind logic}
        default {continue}
    }
    dict incr counts $kind $count
    dict incr counts cells $count
}
set channel [open $out_dir/cells.txt w]
dict for {kind count} $counts {
    puts $channel [format "%-12s %8d" $kind $count]
}
puts $channel [format "%-12s %8.0f um2" cell_area $cell_area]
puts $channel [format "%-12s %8.0f um2" macro_area [expr {[dict get $stat design area] - $cell_area}]]
foreach module $::env(SYNTH_KEEP_MODULES) {
    set local [dict get $stat modules "\\$module"]
    puts $channel [format "%-12s %8d %8.0f um2" $module [dict get $local num_cells] [dict get $local area]]
}
close $channel
log [exec cat $out_dir/cells.txt]

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
