set previous_stage [expr {$::env(FLOW_RELEASE) eq "1.0" ? "11_global_route" : "11_1_decap"}]
source flow/open_corners.tcl
source flow/settings/scan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
source flow/flow_constraints.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route

detailed_route -output_drc $flow_dir/12_route_drc.rpt -or_seed $route_seed -verbose 1
set file [open $flow_dir/12_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "router violations: $violations"
if {$violations} { error "the router left $violations violations" }

write_db $flow_dir/12_detail_route.odb
write_def $flow_dir/12_detail_route.def

extract_parasitics -ext_model_file $extraction_rules -for_timing
source flow/report_timing.tcl
report_stage 12_detail_route
