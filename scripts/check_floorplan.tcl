# targets of the specification; the utilization margin leaves room for the buffers of timing-driven placement
set target_utilization 0.56
set utilization_margin 0.03
set target_aspect 1.2
set aspect_margin 0.01
set target_orientations {R0 MY MX R180}
set target_chains {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_seq 7 clk_cfg}
set first_stage {u_sync.*(stage1|meta)}
set signal_ceiling 7
set supply_layers {M8 M9}
set pin_sides {
    top    {clk_core rst_core_n start clk_cfg rst_cfg_n cfg_*}
    left   {clk_seq rst_seq_n seq_*}
    right  {dac_* clk_fwd}
    bottom {scan_*}
}

set failures 0
proc verdict {name problems} {
    if {[llength $problems]} {
        incr ::failures
        puts "FAIL $name: [join [lrange $problems 0 9] {; }][expr {[llength $problems] > 10 ? " and [expr {[llength $problems] - 10}] more" : ""}]"
    } else {
        puts "PASS $name"
    }
}

if {[catch {
    foreach file [lsort [glob $::env(CHECK_SETTINGS)/*.tcl]] { source $file }
    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} { source $::env(CHECK_CASE) }
    # release 3.0, the compact outline: its own utilization, its core in sites and rows, and a die of at most
    # 20,679 um2, 15% under that of releases 1.0 to 2.0
    if {$flow_release eq "3.0"} {
        set target_utilization 0.72
        set target_core {2250 543}
        set target_die_area_max 20679
    }

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $memory_lefs] { read_lef $lef }
    if {![file exists $::env(CHECK_DEF)]} { error "no DEF at $::env(CHECK_DEF)" }
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    if {![llength $macros]} { error "the DEF holds no macros" }

    # utilization of cells and macros over the core, taps aside
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $tap_master} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set placed_utilization [expr {$area / ([$core dx] * double([$core dy]))}]
    set problems {}
    if {abs($placed_utilization - $target_utilization) > $utilization_margin} {
        lappend problems [format "placed utilization %.3f" $placed_utilization]
    }
    if {abs($utilization - $target_utilization) > 1e-9} {
        lappend problems "the settings size the core for $utilization"
    }
    verdict [format "utilization %.1f %%" [expr {100 * $placed_utilization}]] $problems

    # aspect ratio of the die
    set aspect [expr {double([$die dy]) / [$die dx]}]
    set problems {}
    if {abs($aspect - $target_aspect) > $aspect_margin} { lappend problems [format "die aspect %.3f" $aspect] }
    if {abs($aspect_ratio - $target_aspect) > 1e-9} { lappend problems "the settings ask for $aspect_ratio" }
    verdict [format "aspect %.3f" $aspect] $problems

    # outline: the core in sites and rows and the die area, where the release gives them
    if {[info exists target_core]} {
        set problems {}
        set row [lindex [$block getRows] 0]
        set site_width [[$row getSite] getWidth]
        set row_height [[$row getSite] getHeight]
        set core_size [list [expr {[$core dx] / $site_width}] [expr {[$core dy] / $row_height}]]
        if {$core_size ne $target_core} { lappend problems "the core is [join $core_size { x }] sites and rows" }
        if {![info exists core_sites] || [list $core_sites $core_rows] ne $target_core} {
            lappend problems "the settings give no core of [join $target_core { x }]"
        }
        set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
        if {$die_area > $target_die_area_max} { lappend problems [format "die area %.0f um2" $die_area] }
        verdict [format "outline: core %s sites and rows, die %.0f um2 (at most %s)" [join $core_size { x }] $die_area \
            $target_die_area_max] $problems
    }

    # macros: orientation, fixed place, halo, and no row inside the halo
    set problems {}
    foreach orientation $allowed_orientations {
        if {$orientation ni $target_orientations} { lappend problems "the settings allow $orientation" }
    }
    set keepouts {}
    foreach inst $macros {
        set name [$inst getName]
        if {[$inst getOrient] ni $target_orientations} { lappend problems "$name is [$inst getOrient]" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
        set halo_box [$inst getHalo]
        set box [$inst getBBox]
        if {$halo_box eq "NULL"} {
            lappend problems "$name has no halo"
            continue
        }
        set margin [expr {round($halo * $dbu)}]
        foreach side [list [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]] {
            if {$side < $margin} { lappend problems "$name has a halo under $halo um" }
        }
        lappend keepouts $name [list [expr {[$box xMin] - [$halo_box xMin]}] [expr {[$box yMin] - [$halo_box yMin]}] \
            [expr {[$box xMax] + [$halo_box xMax]}] [expr {[$box yMax] + [$halo_box yMax]}]]
    }
    foreach {name keepout} $keepouts {
        lassign $keepout x0 y0 x1 y1
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend problems "row [$row getName] runs into the halo of $name"
            }
        }
    }
    verdict "macros: [llength $macros] in [lsort -unique [lmap inst $macros { $inst getOrient }]], with halos" $problems

    # narrow channels between macros carry a placement blockage
    set problems {}
    set channels 0
    foreach inst $macros {
        set box [$inst getBBox]
        foreach other $macros {
            set other_box [$other getBBox]
            set gap [expr {[$other_box xMin] - [$box xMax]}]
            set bottom [expr {max([$box yMin], [$other_box yMin])}]
            set top [expr {min([$box yMax], [$other_box yMax])}]
            if {$gap <= 0 || $top <= $bottom || $gap >= round($narrow_channel * $dbu)} continue
            incr channels
            set covered 0
            foreach blockage [$block getBlockages] {
                set area_box [$blockage getBBox]
                if {[$area_box xMin] <= [$box xMax] && [$area_box xMax] >= [$other_box xMin]
                    && [$area_box yMin] <= $bottom && [$area_box yMax] >= $top} { set covered 1 }
            }
            if {!$covered} { lappend problems "no blockage between [$inst getName] and [$other getName]" }
        }
    }
    verdict "channel blockages: $channels narrow channels" $problems

    # pin sides, the register port in the west half of the north edge, and the lane order
    set problems {}
    set east {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend problems "$name has no pin"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list top [expr {[$die yMax] - $y}] left [expr {$x - [$die xMin]}] \
                            right [expr {[$die xMax] - $x}] bottom [expr {$y - [$die yMin]}]]
        set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        set wanted ""
        foreach {edge patterns} $pin_sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set wanted $edge }
            }
        }
        if {$wanted eq ""} {
            lappend problems "$name is in no row of the pin table"
        } elseif {$side ne $wanted} {
            lappend problems "$name is on the $side edge, not the $wanted"
        }
        if {[string match cfg_* $name] && $x > ([$die xMin] + [$die xMax]) / 2} {
            lappend problems "$name lies in the east half of the north edge"
        }
        if {$side eq "right"} { lappend east [list $y $name] }
    }
    set order [lmap entry [lsort -integer -decreasing -index 0 $east] { lindex $entry 1 }]
    if {$order ne $lane_order} { lappend problems "the east edge runs [lrange $order 0 5] .., not as the settings order it" }
    set middle [lsearch $order clk_fwd]
    if {abs(2 * $middle - ([llength $order] - 1)) > 1} { lappend problems "clk_fwd is pin $middle of [llength $order] on the east edge" }
    verdict "pins: [llength $order] on the east edge, clk_fwd at [expr {$middle + 1}], the rest on their sides" $problems

    # routing layers: signals up to M7, supplies on M8 and M9
    set problems {}
    foreach range [list $signal_layers $clock_layers] {
        if {![regexp {^M(\d)-M(\d)$} $range -> low high] || $low < 1 || $high > $signal_ceiling} {
            lappend problems "the settings route on $range"
        }
    }
    if {[lsort $supply_pin_layers] ne [lsort $supply_layers]} { lappend problems "the settings put the supply pins on $supply_pin_layers" }
    foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
        if {$net eq "NULL"} {
            lappend problems "no supply net"
            continue
        }
        set layers {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
            }
        }
        if {[lsort -unique $layers] ne [lsort $supply_layers]} { lappend problems "[$net getName] has pins on [lsort -unique $layers]" }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
        foreach shape [$wire getShapes] {
            if {[regexp {^M(\d)$} [[$shape getTechLayer] getName] -> level] && $level > $signal_ceiling} {
                lappend problems "[$net getName] is routed on M$level"
            }
        }
    }
    verdict "layers: signals $signal_layers, supply pins on $supply_pin_layers" $problems

    # scan chains, traced from scan_in to scan_out through buffers and inverters
    proc clock_port {inst} {
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            set input [$driver findITerm CLK]
            if {$input eq "NULL"} { set input [$driver findITerm A] }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        return ""
    }
    proc chain_loads {net} {
        set flops {}
        set ports {}
        set nets [list $net]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend flops [$iterm getInst]
                } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                    }
                }
            }
        }
        return [list $flops $ports]
    }
    set problems {}
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
    }
    set seen {}
    set lengths {}
    set summary {}
    foreach {index port} $target_chains {
        set input [$block findBTerm "scan_in\[$index\]"]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            lappend problems "scan_in\[$index\] is not connected"
            continue
        }
        set net [$input getNet]
        set length 0
        set last ""
        while 1 {
            lassign [chain_loads $net] flops ports
            if {[llength $flops] > 1} {
                lappend problems "chain $index forks after $length flops"
                break
            }
            if {![llength $flops]} {
                if {"scan_out\[$index\]" ni $ports} { lappend problems "chain $index does not reach scan_out\[$index\]" }
                break
            }
            set flop [lindex $flops 0]
            if {[dict exists $seen [$flop getName]]} {
                lappend problems "[$flop getName] is in two chains or a loop"
                break
            }
            dict set seen [$flop getName] $index
            if {[clock_port $flop] ne $port} { lappend problems "chain $index on $port holds [$flop getName] on [clock_port $flop]" }
            incr length
            set last [$flop getName]
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend problems "[$flop getName] drives nothing"
                break
            }
        }
        if {$last ne "" && [regexp $first_stage $last]} { lappend problems "chain $index ends on the synchronizer stage $last" }
        lappend lengths $length
        dict lappend summary $port $length
    }
    if {[dict size $seen] != $scan_flops} { lappend problems "[expr {$scan_flops - [dict size $seen]}] scan flops are in no chain" }
    if {[llength $chains] != [llength $target_chains] || [dict create {*}$chains] ne [dict create {*}$target_chains]} {
        lappend problems "the settings define the chains as $chains"
    }
    verdict "scan: [llength $lengths] chains, flops [join [dict values [dict map {port counts} $summary { string cat "$port $counts" }]] {, }]" $problems
} message]} {
    puts "FAIL check_floorplan: $message"
    exit 1
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
