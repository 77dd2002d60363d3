source flow/settings/common.tcl
set_thread_count $threads

read_db $flow_dir/$previous_stage.odb
foreach lib $slow_libs { read_liberty $lib }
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

# every endpoint timed; a port that carries a generated clock out is constrained by that clock
proc check_constraints {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] }
    }
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set open {}
    set listing 0
    foreach line [split $text \n] {
        if {[regexp {unconstrained endpoint} $line]} {
            set listing 1
        } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
            if {$name ni $sources} { lappend open $name }
        } else {
            set listing 0
        }
    }
    if {[llength $open]} {
        error "[llength $open] unconstrained endpoints: [lrange $open 0 19]"
    }
}
