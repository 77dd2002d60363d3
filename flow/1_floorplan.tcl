source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(SYNTH_NETLIST)
link_design pgen
foreach sdc $::env(SDC_FUNC) { read_sdc $sdc }

# cell and macro area, flops counted as their scan twins
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp $plain_flop_pattern [$master getName] -> drive vt]} {
        set master [$db findMaster [format $scan_flop_format $drive $vt]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core for the utilization, die for the aspect ratio
foreach lib [$db getLibs] {
    if {[set row_site [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {(sqrt(0.16 * $core_margin ** 2 + 4.8 * $core_target) - 0.4 * $core_margin) / 2.4}]
set core_height [expr {$aspect_ratio * ($core_width + 2 * $core_margin) - 2 * $core_margin}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
# a release that keeps an earlier outline gives its core in sites and rows instead
if {[info exists core_sites]} {
    set sites $core_sites
    set rows $core_rows
}
initialize_floorplan -site $site -sites $sites -rows $rows -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f %%, aspect %.3f" \
    $cell_area $macro_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_um2}] [expr {double([$die dy]) / [$die dx]}]]

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
