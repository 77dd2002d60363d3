source flow/settings/common.tcl
source flow/settings/corners.tcl
source flow/settings/final.tcl
set_thread_count $threads
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set libs [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner]

# one corner a session, so that each view keeps its own clock-to-output
read_db $::env(VIEW_DB)
foreach lib $libs { read_liberty $lib }
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) { read_sdc $sdc }
source $platform/setRC.tcl
foreach {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

extract_parasitics -ext_model_file $extraction_rules
write_spef $views/pgen_$corner.spef
read_spef $views/pgen_$corner.spef

write_timing_model -library_name pgen_$corner $views/pgen_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef $views/pgen.lef
    write_sdc $views/pgen_func.sdc
}
