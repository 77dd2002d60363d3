set previous_stage 12_detail_route
source flow/open_corners.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/cts.tcl
source flow/settings/final.tcl
source flow/flow_constraints.tcl

filler_placement $fill_cells
global_connect
check_placement
check_supplies
check_power_grid -net $power_net
check_power_grid -net $ground_net
check_antennas

# every site of every row is taken
set row_width {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_width [$box yMin] [$box dx]
}
set cell_width {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict incr cell_width [$box yMin] [$box dx]
}
set empty [lmap {y width} $row_width { expr {[dict exists $cell_width $y] && [dict get $cell_width $y] >= $width ? [continue] : $y} }]
if {[llength $empty]} { error "[llength $empty] rows are not filled, first at y [expr {double([lindex $empty 0]) / $dbu}] um" }

write_db $flow_dir/13_final.odb
write_def $flow_dir/13_final.def
set spacers [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells [concat $tap_master $spacers] $flow_dir/13_final.v

extract_parasitics -ext_model_file $extraction_rules -for_timing
source flow/report_timing.tcl
report_stage 13_final
