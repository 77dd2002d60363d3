set previous_stage 1_floorplan
source flow/open.tcl
source flow/settings/macros.tcl

proc macros_named {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# places go on the row and site grid of the core
set placements {}
proc put {inst x y orientation} {
    set x [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
    set y [expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}]
    lappend ::placements [list $inst $x $y $orientation]
}
proc width_of {inst} { expr {double([[$inst getMaster] getWidth]) / $::dbu} }
proc height_of {inst} { expr {double([[$inst getMaster] getHeight]) / $::dbu} }

# template banks: facing pairs in the north-east and south-east corners, one voice channel per pair
set banks [macros_named $bank_pattern]
set north_count [expr {([llength $banks] + 1) / 2}]
foreach {side group} [list north [lrange $banks 0 $north_count-1] south [lrange $banks $north_count end]] {
    set east_edge $core_right
    set facing_east [expr {$side eq "north" ? "MY" : "R180"}]
    set facing_west [expr {$side eq "north" ? "R0" : "MX"}]
    for {set index [expr {[llength $group] - 1}]} {$index >= 0} {incr index -2} {
        set east_bank [lindex $group $index]
        set y [expr {$side eq "north" ? $core_top - [height_of $east_bank] : $core_bottom}]
        set x [expr {$east_edge - [width_of $east_bank]}]
        put $east_bank $x $y $facing_west
        set east_edge [expr {$x - $voice_channel}]
        if {$index > 0} {
            set west_bank [lindex $group $index-1]
            set x [expr {$east_edge - [width_of $west_bank]}]
            put $west_bank $x $y $facing_east
            set east_edge [expr {$x - $voice_channel}]
        }
    }
}

# code and tap SRAMs: along the south-west, pins east toward the generator
set x $core_left
foreach memory [concat [macros_named $code_pattern] [macros_named $tap_pattern]] {
    put $memory $x $core_bottom MY
    set x [expr {$x + [width_of $memory] + $code_channel}]
}

set code_top $core_bottom
foreach memory [concat [macros_named $code_pattern] [macros_named $tap_pattern]] {
    set code_top [expr {max($code_top, $core_bottom + [height_of $memory])}]
}

# scenario FIFO: middle of the west edge, pins toward the stream registers, clear of the code SRAMs
foreach fifo [macros_named $fifo_pattern] {
    set y [expr {max(($core_bottom + $core_top - [height_of $fifo]) / 2, $code_top + 2 * $halo + $code_channel)}]
    put $fifo [expr {$core_left + $fifo_inset}] $y R0
}

# fixed places, each with its halo
set margin [expr {round($halo * $dbu)}]
foreach placement $placements {
    lassign $placement inst x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# legality: inside the core, on the manufacturing grid, in an allowed orientation, overlapping nothing
set grid [[ord::get_db_tech] getManufacturingGrid]
set checked {}
foreach placement $placements {
    set inst [lindex $placement 0]
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni $allowed_orientations} {
        error "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    foreach other $checked {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $name and [$other getName] overlap"
        }
    }
    lappend checked $inst
    puts [format "macro %-40s %-18s %6s at %8.3f %8.3f" $name [[$inst getMaster] getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# narrow channels between neighbouring macros get a soft blockage, so that global placement leaves their mouths to the wires
foreach placement $placements {
    set box [[lindex $placement 0] getBBox]
    set nearest {}
    foreach other $placements {
        set other_box [[lindex $other 0] getBBox]
        set bottom [expr {max([$box yMin], [$other_box yMin])}]
        set top [expr {min([$box yMax], [$other_box yMax])}]
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        if {$gap > 0 && $top > $bottom && ($nearest eq "" || $gap < [lindex $nearest 0])} {
            set nearest [list $gap $bottom $top]
        }
    }
    if {$nearest ne "" && [lindex $nearest 0] < round($narrow_channel * $dbu)} {
        lassign $nearest gap bottom top
        set region [lmap value [list [$box xMax] $bottom [expr {[$box xMax] + $gap}] $top] { expr {double($value) / $dbu} }]
        create_blockage -region $region -soft
        puts [format "channel east of %s: %.2f um wide" [[lindex $placement 0] getName] [expr {double($gap) / $dbu}]]
    }
}

write_db $flow_dir/2_macros.odb
write_def $flow_dir/2_macros.def
