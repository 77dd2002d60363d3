source flow/settings/common.tcl
source flow/settings/corners.tcl
set_thread_count 4
set corner $::env(READBACK_CORNER)
set design $::env(READBACK_DESIGN)
set libs [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner]

# the top reads only the views and the kit's cells; the flat block reads its routed layout and the corner's parasitics
if {$design eq "top"} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $::env(READBACK_LEF)
    foreach lib $libs {
        if {[file rootname [file tail $lib]] ni $::env(MEMORIES)} { read_liberty $lib }
    }
    read_liberty $::env(READBACK_LIBERTY)
    read_verilog $::env(READBACK_NETLIST)
    link_design $::env(READBACK_TOP)
    set copies $::env(READBACK_COPIES)
} else {
    read_db $::env(READBACK_DB)
    foreach lib $libs { read_liberty $lib }
    read_spef $::env(READBACK_SPEF)
    set copies {-}
}
read_sdc $::env(READBACK_SDC)

# clock sources, and the ports of each copy by their name in the block
set clock_ports {}
set forwarded {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        if {[get_property $clock is_generated]} { dict set forwarded [get_full_name $source] [get_name $clock] }
    }
}
set ports {}
foreach copy $copies {
    set prefix [expr {$copy eq "-" ? "" : "${copy}_"}]
    foreach port [get_ports ${prefix}*] {
        set name [get_full_name $port]
        if {$name in [list $power_net $ground_net] || ($name in $clock_ports && ![dict exists $forwarded $name])} continue
        dict set ports $copy [string range $name [string length $prefix] end] $name
    }
}
if {[dict size $ports] != [llength $copies]} { error "no ports found for the copies $copies" }

set report [open $::env(READBACK_REPORT) w]
puts $report "# design $design corner $corner"
puts $report "# setting copy port check value clock"

# worst path of a port: slack, clock, arrival and common-path credit; empty where nothing is timed
proc worst {side args} {
    set found {}
    foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_name [$end target_clk]] [sta::time_sta_ui [$end data_arrival_time]] \
                [expr {abs([sta::time_sta_ui [$end check_crpr]])}]]
        }
    }
    return $found
}

proc report_ports {setting {skip {}}} {
    global copies ports forwarded report
    set lanes {}
    foreach copy $copies {
        dict for {name port} [dict get $ports $copy] {
            if {[dict exists $skip $copy $port]} continue
            set object [get_ports $port]
            if {[dict exists $forwarded $port]} {
                with_output_to_variable text { report_arrival -digits 3 $object }
                if {![regexp {\^\) r (\S+):(\S+)} $text -> early late]} { error "no rising edge at $port" }
                puts $report "$setting $copy $name arrival_early $early [dict get $forwarded $port]"
                puts $report "$setting $copy $name arrival_late $late [dict get $forwarded $port]"
                continue
            }
            set input [expr {[get_property $object direction] eq "input"}]
            foreach side {max min} check [expr {$input ? {setup hold} : {max min}}] {
                set path [worst $side {*}[expr {$input ? [list -from $object] : [list -to $object]}]]
                if {$path eq ""} {
                    puts $report "$setting $copy $name $check none -"
                    continue
                }
                lassign $path slack clock arrival credit
                puts $report [format "%s %s %s %s %.3f %s" $setting $copy $name $check $slack $clock]
                if {!$input} {
                    puts $report [format "%s %s %s %s_arrival %.3f %s" $setting $copy $name $check $arrival $clock]
                    puts $report [format "%s %s %s %s_credit %.3f %s" $setting $copy $name $check $credit $clock]
                }
                if {!$input && $clock in [dict values $forwarded]} { dict set lanes $copy $port $clock }
            }
        }
    }
    return $lanes
}

# each lane against clk_fwd at its pin, as the lane table measures it: no uncertainty and no output delay
proc report_lanes {setting lanes} {
    global report
    dict for {copy members} $lanes {
        dict for {port clock} $members {
            set name [regsub "^${copy}_" $port {}]
            foreach transition {rise fall} {
                foreach {side sign label} {min 1 early max -1 late} {
                    set end [lindex [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side] 0]
                    if {$end eq ""} { error "no $side path to $port ($transition)" }
                    puts $report [format "%s %s %s %s_%s %.3f %s" $setting $copy $name $transition $label \
                        [expr {$sign * [sta::time_sta_ui [$end slack]]}] $clock]
                    puts $report [format "%s %s %s %s_%s_credit %.3f %s" $setting $copy $name $transition $label \
                        [expr {abs([sta::time_sta_ui [$end check_crpr]])}] $clock]
                }
            }
        }
    }
}

# with the 5% derates of the constraints, then without any, to separate the model from its derating
set lanes [report_ports derated]
dict for {copy members} $lanes {
    dict for {port clock} $members {
        set_output_delay 0 -clock $clock -max [get_ports $port]
        set_output_delay 0 -clock $clock -min [get_ports $port]
    }
}
foreach clock [lsort -unique [concat {*}[lmap copy [dict keys $lanes] { dict values [dict get $lanes $copy] }]]] {
    set_clock_uncertainty 0 [get_clocks $clock]
}
report_lanes derated $lanes
unset_timing_derate
report_lanes nominal $lanes
report_ports nominal $lanes
close $report
