set previous_stage 10_cts
source flow/open_corners.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/flow_constraints.tcl

# pin edge of the register file: the strip behind its pins, and a band of M5 over that edge
set layer [[ord::get_db_tech] findLayer $open_edge_layer]
set via_layer [[ord::get_db_tech] findLayer $edge_via_layer]
set depth [expr {round($open_edge_pin_depth * $dbu)}]
set width [expr {round($open_edge_width * $dbu)}]
set band [expr {round($edge_via_band * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $open_edge_masters} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        set edge [$box xMin]
        odb::dbObstruction_create $block $layer [expr {$edge + $depth}] [$box yMin] [expr {$edge + $width}] [$box yMax]
    } else {
        set edge [$box xMax]
        odb::dbObstruction_create $block $layer [expr {$edge - $width}] [$box yMin] [expr {$edge - $depth}] [$box yMax]
    }
    odb::dbObstruction_create $block $via_layer [expr {$edge - $band}] [$box yMin] [expr {$edge + $band}] [$box yMax]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $flow_dir/11_congestion.rpt -verbose

# repair on the routes, which are then mended where cells moved
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# From release 1.2 the hold buffers' slew is repaired too: two BUFx2 that hold repair put on SRAM write data
# shared by four macros reached 0.338 ns at sign-off, over the 0.32 ns limit (run r23).
if {$flow_release ne "1.0"} {
    repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/11_congestion.rpt
check_placement
global_connect
check_supplies

write_db $flow_dir/11_global_route.odb
write_def $flow_dir/11_global_route.def

estimate_parasitics -global_routing
source flow/report_timing.tcl
report_stage 11_global_route
