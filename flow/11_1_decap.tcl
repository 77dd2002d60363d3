set previous_stage 11_global_route
source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/decap.tcl

set db [ord::get_db]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set bin [expr {round($decap_bin * $dbu)}]

proc um2 {value} { expr {double($value) / $::dbu / $::dbu} }
proc bin_of {x y} {
    list [expr {($x - [$::core xMin]) / $::bin}] [expr {($y - [$::core yMin]) / $::bin}]
}

# cells that mark each region; the output launch also takes the port buffers of the lanes and clk_fwd
set marks {}
foreach {region pattern} $decap_regions { dict set marks $region {} }
foreach name [concat [lmap port [get_ports $lane_ports] { get_full_name $port }] [list $forward_port]] {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { dict lappend marks launch [$iterm getInst] }
    }
}

# cells by row and by bin
array set row_cells {}
array set logic_count {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax]]
    if {[$master getType] ne "CORE"} continue
    set key [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    incr logic_count($key)
    foreach {region pattern} $decap_regions {
        if {[regexp $pattern [$inst getName]]} { dict lappend marks $region $inst }
    }
}

# region map: a bin with enough of a region's cells, and its eight neighbours; the first region to claim a bin
# keeps it
array set region_of {}
foreach {region pattern} $decap_regions {
    array unset count
    array set count {}
    foreach inst [dict get $marks $region] {
        set box [$inst getBBox]
        incr count([bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]])
    }
    set threshold [expr {$region eq "launch" || $region eq "clock_top" ? 1 : $decap_bin_cells}]
    foreach key [array names count] {
        if {$count($key) < $threshold} continue
        lassign $key column line
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set near [list [expr {$column + $dx}] [expr {$line + $dy}]]
                if {![info exists region_of($near)]} { set region_of($near) $region }
            }
        }
    }
}

# free gaps of every row, with the region and the logic count of their bin
set gaps {}
set free 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set x [$box xMin]
    set taken {}
    foreach interval [lsort -integer -index 0 [expr {[info exists row_cells($y)] ? $row_cells($y) : {}}]] {
        lassign $interval start end
        if {$end <= [$box xMin] || $start >= [$box xMax]} continue
        lappend taken $interval
    }
    lappend taken [list [$box xMax] [$box xMax]]
    foreach interval $taken {
        lassign $interval start end
        if {$start > $x} {
            set key [bin_of [expr {($x + $start) / 2}] $y]
            set region [expr {[info exists region_of($key)] ? $region_of($key) : "other"}]
            set logic [expr {[info exists logic_count($key)] ? $logic_count($key) : 0}]
            lappend gaps [list $x $start $y [$row getOrient] $region $logic]
            incr free [expr {($start - $x) * $row_height}]
        }
        set x [expr {max($x, $end)}]
    }
}

# gaps in the order of need: regions first, then by the logic of their bin
set rank [dict create]
set order 0
foreach {region pattern} $decap_regions { dict set rank $region [incr order] }
dict set rank other [incr order]
set gaps [lsort -command {apply {{a b} {
    set by_region [expr {[dict get $::rank [lindex $a 4]] - [dict get $::rank [lindex $b 4]]}]
    if {$by_region != 0} { return $by_region }
    expr {[lindex $b 5] - [lindex $a 5]}
}}} $gaps]

# fill each gap from its west end with the largest cells that fit
set masters [lmap name $decap_cells { $db findMaster $name }]
set target [expr {$decap_share * $free}]
set placed 0
set number 0
array set region_area {}
array set region_count {}
foreach gap $gaps {
    lassign $gap x end y orient region
    if {$region eq "other" && $placed >= $target} break
    foreach master $masters {
        set width [$master getWidth]
        while {$x + $width <= $end} {
            set inst [odb::dbInst_create $block $master "decap_${region}_$number"]
            incr number
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x $width
            set area [expr {$width * $row_height}]
            incr placed $area
            incr region_area($region) $area
            incr region_count($region)
        }
    }
}

global_connect
check_placement
check_supplies

set core_area [expr {double([$core dx]) * [$core dy]}]
set lines [list [format "decap: %d cells, %.1f um2, %.1f %% of the free row area (%.1f um2) and %.1f %% of the core" \
    $number [um2 $placed] [expr {100.0 * $placed / $free}] [um2 $free] [expr {100.0 * $placed / $core_area}]]]
foreach region [dict keys $rank] {
    if {![info exists region_count($region)]} continue
    lappend lines [format "  %-10s %6d cells %8.1f um2" $region $region_count($region) [um2 $region_area($region)]]
}
set file [open $flow_dir/decap.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

write_db $flow_dir/11_1_decap.odb
write_def $flow_dir/11_1_decap.def
