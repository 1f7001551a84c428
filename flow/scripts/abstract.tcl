# =============================================================================
# abstract.tcl : one corner's timing view and the block's LEF
# =============================================================================

# Run once a corner, each in its own session (CORNERS holds one name): with
# several corners loaded, every view gets the slow corner's clock to output.
# The constraints are the flow's own for that stage, less set_driving_cell,
# which write_timing_model would count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl

set stage $::env(SGC_ABSTRACT_STAGE)
set view_corner $::env(CORNERS)
set out_dir $::env(SGC_ABSTRACT_DIR)
file mkdir $out_dir

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

set sdc_in [open [lindex [find_sdc_file $stage.odb] 1]]
set sdc_out [open $out_dir/$::env(DESIGN_NAME)_$view_corner.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $out_dir/$::env(DESIGN_NAME)_$view_corner.sdc

source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# mean register clock arrival, for the top's tree balancing
source /opt/signoff/sdc.tcl
set latency_file [open $out_dir/$::env(DESIGN_NAME)_${view_corner}_latency.txt w]
puts $latency_file [format %.1f [mean_clock_arrival clk_core]]
close $latency_file

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner $out_dir/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq [lindex $::env(SGC_ABSTRACT_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(DESIGN_NAME).lef
}
