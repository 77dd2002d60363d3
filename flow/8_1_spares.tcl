set previous_stage 8_scan_stitch
source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/spares.tcl

set db [ord::get_db]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

proc um {value} { expr {double($value) / $::dbu} }
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc nearest {points x y} {
    set best ""
    set best_distance inf
    foreach point $points {
        lassign $point point_x point_y
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# row orientation by height
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# places in the rows, every um along every fourth row, which stand for the standard-cell area
set step [expr {round($spare_sample * $dbu)}]
set samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {(([$box yMin] - [$core yMin]) / $row_height) % 4} continue
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        lappend samples [list $x [expr {[$box yMin] + $row_height / 2}]]
    }
}

# a staggered grid, whose points stand one pitch apart in both directions on alternate sites, so that the
# Manhattan circles of one pitch around them tile the core; a point with enough rows around it gets a cluster at
# the place in the rows nearest to it
set pitch [expr {round($spare_pitch * $dbu)}]
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax] + $pitch / 2} {incr y $pitch} {
    set line [expr {($y - [$core yMin]) / $pitch}]
    for {set x [expr {[$core xMin] + $pitch / 2 - ($line % 2 ? 0 : $pitch)}]} {$x < [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
        lappend points [list $x $y]
    }
}
array set members {}
foreach sample $samples {
    lappend members([nearest $points {*}$sample]) $sample
}
set clusters {}
foreach point $points {
    if {![info exists members($point)] || [llength $members($point)] < $spare_point_samples} continue
    lappend clusters [list grid {*}[nearest $members($point) {*}$point] clk_core]
}

# rows that no cluster reaches, such as the channels between memories, get clusters of their own: each at the
# place near the furthest row that brings the most of the rows left out within reach
proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set grid_count [llength $clusters]
set reach [expr {round($spare_reach * $dbu)}]
set out {}
foreach sample $samples {
    set distance [manhattan $sample [nearest [lmap cluster $clusters { lrange $cluster 1 2 }] {*}$sample]]
    if {$distance > $reach} { lappend out [list {*}$sample $distance] }
}
while {[llength $out]} {
    set furthest [lindex [lsort -integer -decreasing -index 2 $out] 0]
    set best {}
    set best_count 0
    foreach candidate $out {
        if {[manhattan $candidate $furthest] > $reach} continue
        set count 0
        foreach sample $out {
            if {[manhattan $candidate $sample] <= $reach} { incr count }
        }
        if {$count > $best_count} {
            set best $candidate
            set best_count $count
        }
    }
    lappend clusters [list grid {*}[lrange $best 0 1] clk_core]
    set out [lmap sample $out { expr {[manhattan $best $sample] <= $reach ? [continue] : $sample} }]
}
set added [expr {[llength $clusters] - $grid_count}]

# edge clusters beside the output launch, the register port and the stream FIFO, inside the core from their pins
set inset [expr {round($spare_edge_inset * $dbu)}]
foreach {edge ports clock} $spare_edges {
    set pin_x 0
    set pin_y 0
    set count 0
    foreach port [get_ports $ports] {
        lassign [centre [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]] x y
        incr pin_x $x
        incr pin_y $y
        incr count
    }
    if {$count == 0} { error "no ports $ports for the $edge cluster" }
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $pin_x / $count))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $pin_y / $count))}]
    lappend clusters [list $edge $x $y $clock]
}

# cells of a cluster in rows from the west end of its first row; inputs of the and-type gates on the high tie,
# all other inputs on the low one, flop clocks on the clock port net, outputs open
set width [expr {round($spare_cluster_width * $dbu)}]
set report {}
set spares {}
set number 0
foreach cluster $clusters {
    lassign $cluster kind x y clock
    set label [format "spare_%02d" $number]
    incr number

    set x [expr {[$core xMin] + ($x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    set y [expr {min([$core yMax] - 6 * $row_height, $y)}]

    set low [odb::dbNet_create $block ${label}_lo]
    set high [odb::dbNet_create $block ${label}_hi]
    set cells [list tielo $spare_tie_low 1 tiehi $spare_tie_high 1 {*}$spare_cells]
    set start_x $x
    array unset kind_count
    foreach {cell master count} $cells {
        for {set index 0} {$index < $count} {incr index} {
            set name [expr {$cell in {tielo tiehi} ? "${label}_$cell" : "${label}_${cell}_[expr {[incr kind_count($cell)] - 1}]"}]
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            set cell_width [[$inst getMaster] getWidth]
            if {$x + $cell_width > $start_x + $width} {
                set x $start_x
                incr y $row_height
            }
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x $cell_width

            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                if {$cell eq "tielo" && [$iterm isOutputSignal]} {
                    $iterm connect $low
                } elseif {$cell eq "tiehi" && [$iterm isOutputSignal]} {
                    $iterm connect $high
                } elseif {$cell eq "flop" && $pin eq "CLK"} {
                    $iterm connect [[$block findBTerm $clock] getNet]
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect [expr {$cell in $spare_high_kinds ? $high : $low}]
                }
            }

            # repair and the tree builder leave the spares alone; flops stay free, since the tree builder connects
            # their clock pins
            if {$cell ne "flop"} { $inst setDoNotTouch 1 }
            lappend spares $inst
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    lappend report [format "%s %-5s %8.2f %8.2f %s" $label $kind [um $start_x] [um $y] $clock]
}

global_connect
check_supplies
check_constraints

set logic 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { incr logic }
}
set summary [format "spares: %d clusters (%d on a staggered grid of %.1f um, %d where it left rows out of reach, %d at edges), %d cells, %.2f %% of %d logic cells" \
    [llength $clusters] $grid_count $spare_pitch $added [expr {[llength $spare_edges] / 3}] \
    [llength $spares] [expr {100.0 * [llength $spares] / $logic}] $logic]
set file [open $flow_dir/spares.txt w]
puts $file $summary
puts $file [join $report \n]
close $file
puts $summary
puts [join $report \n]

write_db $flow_dir/8_1_spares.odb
write_def $flow_dir/8_1_spares.def
