proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Manhattan distance in dbu from a point to a box, zero inside
proc box_distance {x y box} {
    lassign $box left bottom right top
    expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}
}

proc pattern_count {counts pattern} {
    set found 0
    dict for {master_name count} $counts {
        if {[string match $pattern $master_name]} { incr found $count }
    }
    return $found
}

# farthest of the cell centres from the nearest box, in dbu, with the count beyond the limit
proc farthest_cell {centres boxes limit} {
    set farthest -1
    set beyond 0
    set far_cell {}
    foreach {x y inst} $centres {
        set nearest inf
        dict for {number cluster} $boxes {
            set nearest [expr {min($nearest, [box_distance $x $y $cluster])}]
            if {$nearest <= min($farthest, $limit)} break
        }
        if {$nearest > $limit} { incr beyond }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_cell [list [$inst getName] [[$inst getMaster] getName] $x $y]
        }
    }
    return [list $farthest $beyond $far_cell]
}

if {[catch {
    if {![info exists ::env(CHECK_DEF)] || $::env(CHECK_DEF) eq ""} { error "CHECK_DEF is not set" }
    if {![file exists $::env(CHECK_DEF)]} { error "no file $::env(CHECK_DEF)" }
    source flow/settings/common.tcl
    source flow/settings/cts.tcl
    source flow/settings/spares.tcl

    set span_max [setting SPARE_CLUSTER_SPAN 12]
    set distance_max [setting SPARE_DISTANCE_MAX 25]
    set edge_max [setting SPARE_EDGE_DISTANCE 15]
    set edge_groups [setting SPARE_EDGE_PORTS {dac_*:clk_core cfg_*:clk_cfg seq_*:clk_seq}]
    set required [setting SPARE_REQUIRED {INV*:2 BUF*:2 NAND2*:2 NOR2*:2 AOI2*:2 OAI2*:2 XOR2*:1 AO22*:1 SDFH*:2 TIELO*:1 TIEHI*:1}]
    foreach value [list $span_max $distance_max $edge_max] {
        if {![string is double -strict $value]} { error "limit $value is not a number" }
    }
    foreach entry $required {
        if {![regexp {^([^:]+):(\d+)$} $entry]} { error "required entry $entry is not PATTERN:COUNT" }
    }

    # spares that an ECO took into use, from the spare lines of its changes file
    set used [dict create]
    set used_file [setting SPARE_USED ""]
    if {$used_file ne ""} {
        if {![file exists $used_file]} { error "no file $used_file" }
        set channel [open $used_file]
        set line_number 0
        while {[gets $channel line] >= 0} {
            incr line_number
            set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
            if {[lindex $fields 0] ne "spare"} continue
            if {[llength $fields] < 3} {
                close $channel
                error "$used_file line $line_number is not spare INSTANCE MASTER USE: [string trim $line]"
            }
            lassign $fields - name master_name
            if {[dict exists $used $name]} {
                close $channel
                error "$name is listed twice in $used_file"
            }
            dict set used $name $master_name
        }
        close $channel
    }

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $memory_lefs] { read_lef $lef }
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set faults {}

    dict for {name master_name} $used {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "used spare $name is not in the layout"
        } elseif {![string match spare_* $name]} {
            lappend faults "used spare $name is not a spare cell"
        } elseif {[[$inst getMaster] getName] ne $master_name} {
            lappend faults "used spare $name is a [[$inst getMaster] getName], not the listed $master_name"
        }
    }

    # spare cells by cluster, other standard cells apart
    set kinds {inv buf nand2 nor2 aoi21 oai21 aoi22 oai22 xor2 ao22 flop}
    set clusters [dict create]
    set others {}
    set other_area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[string match spare_* $name]} {
            if {[regexp {^spare_(\d\d)_tie(lo|hi)$} $name -> number]
                    || ([regexp {^spare_(\d\d)_([a-z0-9]+)_\d$} $name -> number kind] && $kind in $kinds)} {
                dict lappend clusters $number $inst
            } else {
                lappend faults "$name does not follow the spare naming"
            }
            continue
        }
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        if {![$inst isPlaced]} { error "$name is not placed" }
        lappend others $inst
        set other_area [expr {$other_area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[dict size $clusters] == 0} { error "no spare cells in [file tail $::env(CHECK_DEF)]" }
    if {[llength $others] == 0} { error "no standard cells besides the spares" }

    # cells, span, functions, ties, open outputs and clocks of each cluster
    set boxes [dict create]
    set free_boxes [dict create]
    set free_counts [dict create]
    set shortages {}
    set masters [dict create]
    set spare_count 0
    set spare_area 0.0
    set widest 0.0
    set clock_ports [dict create]
    foreach number [lsort [dict keys $clusters]] {
        set cells [dict get $clusters $number]
        set left inf
        set bottom inf
        set right -inf
        set top -inf
        set counts [dict create]
        set free [dict create]
        set free_left inf
        set free_bottom inf
        set free_right -inf
        set free_top -inf
        foreach inst $cells {
            set name [$inst getName]
            set master [$inst getMaster]
            set master_name [$master getName]
            regexp {^spare_\d\d_([a-z0-9]+)} $name -> kind
            if {![$inst isPlaced]} {
                lappend faults "$name is not placed"
                continue
            }
            if {$kind eq "flop"} {
                if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm SI] eq "NULL"} {
                    lappend faults "$name is a $master_name, not a scan flop"
                }
            } elseif {![string match -nocase ${kind}x* $master_name]} {
                lappend faults "$name is a $master_name"
            }
            if {![string match *_L $master_name]} { lappend faults "$name is a $master_name, not LVT" }
            set box [$inst getBBox]
            set left [expr {min($left, [$box xMin])}]
            set bottom [expr {min($bottom, [$box yMin])}]
            set right [expr {max($right, [$box xMax])}]
            set top [expr {max($top, [$box yMax])}]
            dict incr counts $master_name
            if {![dict exists $used $name]} {
                set free_left [expr {min($free_left, [$box xMin])}]
                set free_bottom [expr {min($free_bottom, [$box yMin])}]
                set free_right [expr {max($free_right, [$box xMax])}]
                set free_top [expr {max($free_top, [$box yMax])}]
                dict incr free $master_name
            }
            dict incr masters $master_name
            incr spare_count
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        }
        if {$left == inf} continue
        dict set boxes $number [list $left $bottom $right $top]
        if {$free_left != inf} { dict set free_boxes $number [list $free_left $free_bottom $free_right $free_top] }
        dict set free_counts $number $free
        set span [expr {double($right - $left + $top - $bottom) / $dbu}]
        set widest [expr {max($widest, $span)}]
        if {$span > $span_max} { lappend faults [format "cluster %s spans %.1f um" $number $span] }

        # a cluster that the layout left short is a fault, one that the ECO left short only a figure
        foreach entry $required {
            lassign [split $entry :] pattern minimum
            set found [pattern_count $counts $pattern]
            set found_free [pattern_count $free $pattern]
            if {$found < $minimum} {
                lappend faults "cluster $number has $found of $pattern, needs $minimum"
            } elseif {$found_free < $minimum} {
                lappend shortages "cluster $number has $found_free free of $pattern, needs $minimum"
            }
        }

        # tie nets, each driven by its own tie cell and read only inside the cluster
        set tie_nets [dict create]
        foreach {kind pin suffix} {tielo L lo tiehi H hi} {
            set net_name spare_${number}_$suffix
            set net [$block findNet $net_name]
            set tie [$block findInst spare_${number}_$kind]
            if {$tie eq "NULL"} {
                lappend faults "cluster $number has no spare_${number}_$kind"
                continue
            }
            if {$net eq "NULL"} {
                lappend faults "cluster $number has no net $net_name"
                continue
            }
            set output [$tie findITerm $pin]
            if {$output eq "NULL" || [$output getNet] ne $net} {
                lappend faults "$net_name is not driven by spare_${number}_$kind"
            }
            foreach iterm [$net getITerms] {
                if {$iterm eq $output} continue
                if {![string match spare_${number}_* [[$iterm getInst] getName]]} {
                    if {[dict exists $used spare_${number}_$kind]} continue
                    lappend faults "$net_name reaches [[$iterm getInst] getName]"
                } elseif {[$iterm isOutputSignal]} {
                    lappend faults "$net_name is also driven by [[$iterm getInst] getName]"
                }
            }
            if {[llength [$net getBTerms]]} { lappend faults "$net_name reaches a port" }
            dict set tie_nets $suffix $net
        }

        # inputs on their tie, outputs open, flop clocks on a tree
        foreach inst $cells {
            set name [$inst getName]
            if {[regexp {_tie(lo|hi)$} $name]} continue
            regexp {^spare_\d\d_([a-z0-9]+)_\d$} $name -> kind
            set tie [expr {$kind in $spare_high_kinds ? "hi" : "lo"}]
            set in_use [dict exists $used $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    if {$net eq "NULL" || $in_use} continue
                    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
                    if {[llength $loads] || [llength [$net getBTerms]]} {
                        lappend faults "$name/$pin drives [$net getName]"
                    }
                } elseif {$pin eq "CLK"} {
                    if {$net eq "NULL"} {
                        lappend faults "$name/CLK is not connected"
                        continue
                    }
                    set tree [expr {[$net getSigType] eq "CLOCK"}]
                    foreach other [$net getITerms] {
                        set other_inst [$other getInst]
                        if {[string match spare_* [$other_inst getName]]} continue
                        if {[$other isOutputSignal] && [[$other_inst getMaster] getName] in $clock_buffers} { set tree 1 }
                        if {[$other isInputSignal] && [$other getSigType] eq "CLOCK"} { set tree 1 }
                    }
                    if {!$tree} {
                        lappend faults "$name/CLK is on [$net getName], which is not a clock tree net"
                        continue
                    }

                    # back to the port through buffers, inverters and clock gates
                    set port ""
                    while {$net ne "NULL" && $port eq ""} {
                        foreach bterm [$net getBTerms] {
                            if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
                        }
                        set driver ""
                        foreach other [$net getITerms] {
                            if {[$other isOutputSignal]} { set driver [$other getInst] }
                        }
                        if {$driver eq ""} break
                        set input [$driver findITerm CLK]
                        if {$input eq "NULL"} { set input [$driver findITerm A] }
                        if {$input eq "NULL"} break
                        set net [$input getNet]
                    }
                    if {$port eq ""} {
                        lappend faults "no clock port reaches $name"
                    } elseif {$in_use} {
                        puts "$name CLK from $port, in use"
                    } else {
                        puts "$name CLK from $port"
                        dict lappend clock_ports $number $port
                    }
                } elseif {$net eq "NULL"} {
                    lappend faults "$name/$pin is not connected"
                } elseif {$in_use} {
                    continue
                } elseif {![dict exists $tie_nets $tie] || $net ne [dict get $tie_nets $tie]} {
                    lappend faults "$name/$pin is on [$net getName], not spare_${number}_$tie"
                }
            }
        }
    }

    # farthest standard cell from its nearest cluster with free cells
    set centres {}
    foreach inst $others {
        set box [$inst getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $inst
    }
    set limit [expr {$distance_max * $dbu}]
    lassign [farthest_cell $centres $free_boxes $limit] farthest beyond far_cell
    set farthest [expr {$farthest / $dbu}]
    lassign $far_cell far_name far_master far_x far_y
    set far_text [format "%s (%s, centre %.2f %.2f um) is %.1f um from the nearest cluster" \
        $far_name $far_master [expr {$far_x / $dbu}] [expr {$far_y / $dbu}] $farthest]
    puts "farthest standard cell: $far_text"
    if {$farthest > $distance_max} { lappend faults "$far_text, one of $beyond standard cells beyond $distance_max um" }

    # With spares in use, the reach of a kind counts the clusters that keep this many free cells of it, or the
    # required count. One is the default because the grid covers each cell once: if a cluster had to keep its full
    # count, using one flop of most grid clusters would leave cells more than 25 um from any spare flop.
    set reach_worst 0.0
    set reach_kind ""
    if {$used_file ne ""} {
        set reach_free [setting SPARE_REACH_FREE 1]
        if {$reach_free ne "required" && !([string is integer -strict $reach_free] && $reach_free > 0)} {
            error "SPARE_REACH_FREE is $reach_free, not a count or required"
        }
        set kind_sets [dict create]
        foreach entry $required {
            lassign [split $entry :] pattern minimum
            set need [expr {$reach_free eq "required" ? $minimum : min($minimum, $reach_free)}]
            set qualifying [dict create]
            dict for {number box} $free_boxes {
                if {[pattern_count [dict get $free_counts $number] $pattern] >= $need} { dict set qualifying $number $box }
            }
            dict lappend kind_sets $qualifying [list $pattern $need]
        }
        puts ""
        puts [format "%-8s %5s %8s %11s  %s" kind free clusters "farthest um" "farthest cell"]
        dict for {qualifying entries} $kind_sets {
            lassign [farthest_cell $centres $qualifying $limit] kind_farthest kind_beyond kind_cell
            set kind_farthest [expr {$kind_farthest / $dbu}]
            lassign $kind_cell kind_name kind_master kind_x kind_y
            foreach entry $entries {
                lassign $entry pattern need
                puts [format "%-8s %5d %8d %11.1f  %s (%s, centre %.2f %.2f um)" $pattern $need [dict size $qualifying] \
                    $kind_farthest $kind_name $kind_master [expr {$kind_x / $dbu}] [expr {$kind_y / $dbu}]]
                if {$kind_farthest > $distance_max} {
                    lappend faults [format "%s (%s) is %.1f um from the nearest cluster with %d free of %s, one of %d standard cells beyond %g um" \
                        $kind_name $kind_master $kind_farthest $need $pattern $kind_beyond $distance_max]
                }
                if {$kind_farthest > $reach_worst} {
                    set reach_worst $kind_farthest
                    set reach_kind $pattern
                }
            }
        }
        puts ""
    }

    # a cluster beside each port group, with flops on the group's clock where one is given
    set edge_worst 0.0
    foreach entry $edge_groups {
        lassign [split $entry :] pattern clock
        set pins [lmap bterm [$block getBTerms] { expr {[string match $pattern [$bterm getName]] ? $bterm : [continue]} }]
        if {$pins eq ""} {
            lappend faults "no port matches $pattern"
            continue
        }
        set best inf
        dict for {number cluster} $free_boxes {
            if {$clock ne "" && (![dict exists $clock_ports $number] || $clock ni [dict get $clock_ports $number])} continue
            foreach bterm $pins {
                set box [$bterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set distance [expr {[box_distance $x $y $cluster] / $dbu}]
                if {$distance < $best} {
                    set best $distance
                    set best_text [format "cluster %s %.1f um from %s" $number $distance [$bterm getName]]
                }
            }
        }
        set label [expr {$clock eq "" ? $pattern : "$pattern ($clock)"}]
        if {$best == inf} {
            lappend faults "no cluster has $clock flops for $pattern"
            continue
        }
        puts "$label: $best_text"
        set edge_worst [expr {max($edge_worst, $best)}]
        if {$best > $edge_max} { lappend faults "$label: the nearest is $best_text" }
    }

    # summary
    set standard_count [expr {[llength $others] + $spare_count}]
    set standard_area [expr {$other_area + $spare_area}]
    puts ""
    puts [format "clusters      %d" [dict size $clusters]]
    puts [format "spare cells   %d of %d standard cells (%.2f %%)" $spare_count $standard_count \
        [expr {100.0 * $spare_count / $standard_count}]]
    puts [format "spare area    %.1f of %.1f um2 (%.2f %%)" [expr {$spare_area / $dbu / $dbu}] \
        [expr {$standard_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $standard_area}]]
    puts ""
    puts [format "%-24s %6s" master cells]
    foreach master_name [lsort [dict keys $masters]] {
        puts [format "%-24s %6d" $master_name [dict get $masters $master_name]]
    }
    puts ""
    if {$used_file eq ""} {
        puts [format "%-8s %9s %9s %6s  %s" cluster "x um" "y um" cells clock]
    } else {
        puts [format "%-8s %9s %9s %6s %6s  %-9s %s" cluster "x um" "y um" cells free clock "in use"]
    }
    set used_clusters [dict create]
    dict for {number box} $boxes {
        lassign $box left bottom right top
        set ports [expr {[dict exists $clock_ports $number] ? [lsort -unique [dict get $clock_ports $number]] : "-"}]
        set x [expr {($left + $right) / 2.0 / $dbu}]
        set y [expr {($bottom + $top) / 2.0 / $dbu}]
        set cells [dict get $clusters $number]
        if {$used_file eq ""} {
            puts [format "%-8s %9.2f %9.2f %6d  %s" $number $x $y [llength $cells] [join $ports ,]]
            continue
        }
        set in_use [lsort [lmap inst $cells { expr {[dict exists $used [$inst getName]] ? [$inst getName] : [continue]} }]]
        if {[llength $in_use]} { dict set used_clusters $number $in_use }
        puts [format "%-8s %9.2f %9.2f %6d %6d  %-9s %s" $number $x $y [llength $cells] \
            [expr {[llength $cells] - [llength $in_use]}] [join $ports ,] [expr {[llength $in_use] ? [join $in_use] : "-"}]]
    }
    puts ""
    if {$used_file ne ""} {
        set used_count [llength [concat {*}[dict values $used_clusters]]]
        set used_numbers [join [dict keys $used_clusters] {, }]
        if {$used_numbers eq ""} { set used_numbers none }
        puts [format "spares in use %d (clusters %s), %d free" $used_count $used_numbers [expr {$spare_count - $used_count}]]
        foreach shortage $shortages { puts "short: $shortage" }
        puts ""
    }

    set figures [format "%d clusters, %d spare cells (%.2f %% of standard cells), widest %.1f um (limit %g), farthest cell %.1f um (limit %g), edge groups within %.1f um (limit %g)" \
        [dict size $clusters] $spare_count [expr {100.0 * $spare_count / $standard_count}] \
        $widest $span_max $farthest $distance_max $edge_worst $edge_max]
    if {$used_file ne ""} {
        append figures [format ", spares in use %d of %d, clusters short of a kind %d, reach per kind %.1f um (%s, limit %g)" \
            $used_count $spare_count [llength [lsort -unique [lmap shortage $shortages { lindex $shortage 1 }]]] \
            $reach_worst $reach_kind $distance_max]
    }
    if {[llength $faults]} {
        foreach fault $faults { puts "fault: $fault" }
        error "[llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}], first: [lindex $faults 0]; $figures"
    }
    puts "PASS spares: $figures"
} message]} {
    puts "FAIL spares: $message"
    exit 1
}
