set previous_stage 13_final
source flow/open_corners.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
source flow/settings/eco.tcl
source flow/flow_constraints.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# timing on sign-off's parasitics where a run left them, else on the flow's own extraction
if {$::env(ECO_SPEF_DIR) ne ""} {
    read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
    extract_parasitics -ext_model_file $extraction_rules -for_timing
}
set setup_before [worst_slack -max -scene slow]
set hold_before [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps" $setup_before $hold_before]

# the cells that stand stay where they are; only new and resized cells are legalized
remove_fillers
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing $inst [[$inst getMaster] getName] }
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach {inst master} $standing {
    if {[[$inst getMaster] getName] eq $master} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach {inst master} $standing {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental

detailed_route -output_drc $flow_dir/14_route_drc.rpt -or_seed $route_seed -verbose 1
set file [open $flow_dir/14_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "router violations: $violations"
if {$violations} { error "the router left $violations violations" }

filler_placement $fill_cells
global_connect
check_placement
check_supplies

write_db $flow_dir/14_eco.odb
write_def $flow_dir/14_eco.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $flow_dir/14_eco.v

extract_parasitics -ext_model_file $extraction_rules -for_timing
source flow/report_timing.tcl
report_stage 14_eco
