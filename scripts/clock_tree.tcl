if {[catch {
    foreach name {CHECK_NETLIST CHECK_SPEF CHECK_LIBS SDC_FUNC CHECK_SKEW_MAX CHECK_INSERTION_MAX} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    }
    foreach file [concat $::env(CHECK_NETLIST) $::env(CHECK_LIBS) $::env(SDC_FUNC)] {
        if {![file exists $file]} { error "no file $file" }
    }
    sta::set_thread_count 4

    # slow corner
    foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
    read_verilog $::env(CHECK_NETLIST)
    link_design pgen
    if {$::env(CHECK_SPEF) eq "none"} {
        set parasitics "no parasitics"
    } elseif {![file exists $::env(CHECK_SPEF)]} {
        error "no file $::env(CHECK_SPEF)"
    } else {
        read_spef $::env(CHECK_SPEF)
        with_output_to_variable report { report_parasitic_annotation -report_unannotated }
        if {![regexp {Found (\d+) unannotated drivers} $report]} { error "unread parasitic annotation report" }

        # a driver without parasitics counts only where its net has a load
        set missing {}
        foreach line [split $report \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} continue
            set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
            if {$driver eq ""} { error "the annotation report names $name, which the netlist lacks" }
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq ""} continue
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
                lappend missing $name
            }
        }
        if {[llength $missing]} {
            error "[llength $missing] loaded nets have no parasitics in [file tail $::env(CHECK_SPEF)], such as [lrange $missing 0 2]"
        }
        set parasitics "parasitics from [file tail $::env(CHECK_SPEF)]"
    }
    foreach sdc $::env(SDC_FUNC) { read_sdc $sdc }
    set_propagated_clock [all_clocks]

    # sinks: every register and every SRAM clock pin reached by clk_core
    set sinks [all_registers -clock clk_core -clock_pins]
    foreach cell [get_cells -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin] && [get_full_name [get_property $pin clocks]] eq "clk_core"} { lappend sinks $pin }
        }
    }
    set sinks [lsort -unique $sinks]
    if {[llength $sinks] == 0} { error "clk_core reaches no sink" }

    # rising edge at each sink, late and early
    set late {}
    set early {}
    set macros 0
    foreach pin $sinks {
        set latest [get_property $pin arrival_max_rise]
        set earliest [get_property $pin arrival_min_rise]
        if {![string is double -strict $latest] || ![string is double -strict $earliest] || abs($latest) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend late [list $latest [get_full_name $pin]]
        lappend early [list $earliest [get_full_name $pin]]
        if {[string match fake* [get_property [$pin instance] ref_name]]} { incr macros }
    }
    set late [lsort -real -index 0 $late]
    set early [lsort -real -index 0 $early]
    lassign [lindex $late end] insertion last_pin
    lassign [lindex $late 0] first_late first_pin
    lassign [lindex $early 0] first_early -
    # skew compares late arrivals alone, because the 5% derate has a budget of its own in the specification
    set skew [expr {$insertion - $first_late}]

    puts [format "sinks: %d, %d of them SRAM clock pins; %s" [llength $sinks] $macros $parasitics]
    puts [format "latest arrival %.1f ps at %s" $insertion $last_pin]
    puts [format "earliest arrival %.1f ps at %s (early analysis %.1f ps)" $first_late $first_pin $first_early]

    set verdict PASS
    if {$skew > $::env(CHECK_SKEW_MAX) || $insertion > $::env(CHECK_INSERTION_MAX)} { set verdict FAIL }
    puts [format "%s clock tree: clk_core skew %.1f ps (at most %s; %.1f ps from early to late), insertion %.1f ps (at most %s) over %d sinks at SS, %s" \
        $verdict $skew $::env(CHECK_SKEW_MAX) [expr {$insertion - $first_early}] $insertion $::env(CHECK_INSERTION_MAX) \
        [llength $sinks] $parasitics]
    if {$verdict ne "PASS"} { exit 1 }
} message]} {
    puts "FAIL clock tree: $message"
    exit 1
}
