source flow/settings/common.tcl
source flow/settings/corners.tcl
set_thread_count $threads

# slow and fast corners in one session, so that repairs see setup and hold together
read_db $flow_dir/$previous_stage.odb
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
# stages after the tree read the port budgets against it
if {![info exists clock_tree_built]} { set clock_tree_built 1 }
foreach sdc $::env(SDC_FUNC) { read_sdc $sdc }
source $platform/setRC.tcl
foreach {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use [get_lib_cells $dont_use_cells]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every supply pin on its net
proc check_supplies {} {
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
