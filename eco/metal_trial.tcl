set previous_stage 13_final
source flow/open_corners.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
source flow/settings/spares.tcl
set stage metal_trial

# every cell as it stands, fill and decap included
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc um {value} { expr {double($value) / $::dbu} }
proc sta_pin {iterm} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_slack {pin delay scene} {
    with_output_to_variable text { report_checks -through $pin -path_delay $delay -scenes $scene -format slack_only }
    set slack Inf
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+(-?[0-9.]+)$} $line -> value]} { set slack [expr {min($slack, $value)}] }
    }
    return $slack
}
proc slacks {pin} {
    set result {}
    foreach {delay check} {max setup min hold} {
        foreach scene {slow fast} { dict set result ${check}_$scene [pin_slack $pin $delay $scene] }
    }
    return $result
}

# free spare inverters: input on their cluster's low tie, output open
foreach {kind master count} $spare_cells {
    if {$kind eq "inv"} {
        set pair_master $master
        break
    }
}
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_inv_[0-9]+$} [$inst getName] -> cluster]} continue
    if {[[$inst getMaster] getName] ne $pair_master} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {[$input getNet] eq "NULL" || [[$input getNet] getName] ne "${cluster}_lo" || [$output getNet] ne "NULL"} continue
    dict lappend free $cluster $inst
}
set pairs {}
dict for {cluster insts} $free {
    if {[llength $insts] < 2} continue
    set insts [lrange [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $insts] 0 1]
    lassign [centre [lindex $insts 0]] first_x first_y
    lassign [centre [lindex $insts 1]] second_x second_y
    dict set pairs $cluster [list $insts [expr {($first_x + $second_x) / 2}] [expr {($first_y + $second_y) / 2}]]
}
puts "trial: [dict size $pairs] clusters with two free $pair_master"

extract_parasitics -ext_model_file $extraction_rules -for_timing

# the net: a standard cell drives it within the radius of a pair, it has one standard cell load and slack to
# spare on both checks at both corners, and it is no clock, scan or tie net. Nets between two registers are left
# out too, because a synchronizer's stages must stay back to back.
set trial_radius 10.0
set trial_setup_slack 300.0
set trial_hold_slack 10.0

proc scan_net {net} {
    while 1 {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} { return 0 }
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] in {SI SE}} { return 1 }
        set inst [$load getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        if {$net eq "NULL"} { return 0 }
    }
}

set radius [expr {$trial_radius * $dbu}]
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    lassign $iterms driver load
    if {[$load isOutputSignal]} { lassign $iterms load driver }
    if {![$driver isOutputSignal] || ![$load isInputSignal]} continue
    set cells [list [$driver getInst] [$load getInst]]
    if {[lsearch -regexp [lmap inst $cells { $inst getName }] {^spare_}] >= 0} continue
    if {[lsort -unique [lmap inst $cells { [$inst getMaster] getType }]] ne "CORE"} continue
    if {[lsearch [lmap inst $cells { $inst isDoNotTouch }] 1] >= 0} continue
    if {[[[$driver getInst] getMaster] isSequential] && [[[$load getInst] getMaster] isSequential]} continue
    if {[[$load getMTerm] getSigType] eq "CLOCK"} continue

    lassign [$driver getAvgXY] found x y
    set best ""
    dict for {cluster pair} $pairs {
        set distance [expr {abs($x - [lindex $pair 1]) + abs($y - [lindex $pair 2])}]
        if {$distance <= $radius && ($best eq "" || $distance < [lindex $best 1])} { set best [list $cluster $distance] }
    }
    if {$best eq ""} continue

    set driver_pin [sta_pin $driver]
    set load_pin [sta_pin $load]
    if {[get_property $driver_pin is_clock] || [get_property $load_pin is_clock]} continue
    set setup [get_property $load_pin slack_max]
    set hold [get_property $load_pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} continue
    if {$setup < $trial_setup_slack || $hold < $trial_hold_slack} continue
    if {[scan_net $net]} continue
    set slack [slacks $load_pin]
    if {[dict get $slack setup_slow] == Inf || [dict get $slack hold_fast] == Inf} continue
    if {min([dict get $slack setup_slow], [dict get $slack setup_fast]) < $trial_setup_slack} continue
    if {min([dict get $slack hold_slow], [dict get $slack hold_fast]) < $trial_hold_slack} continue

    # the detour through the pair
    lassign [$load getAvgXY] found load_x load_y
    lassign [dict get $pairs [lindex $best 0]] insts pair_x pair_y
    set detour [expr {[lindex $best 1] + abs($load_x - $pair_x) + abs($load_y - $pair_y)}]
    lappend candidates [list $detour $net $driver $load [lindex $best 0] $slack]
}
if {![llength $candidates]} {
    error "no net within $trial_radius um of a free $pair_master pair has $trial_setup_slack ps of setup and\
        $trial_hold_slack ps of hold slack at both corners"
}
lassign [lindex [lsort -real -index 0 $candidates] 0] detour net driver load cluster slack_before
lassign [lindex [dict get $pairs $cluster] 0] first second
set tie [[$first findITerm A] getNet]
set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
puts [format "trial: %d candidate nets; %s from %s/%s (%s) to %s (%s), through %s and %s, detour %.1f um" \
    [llength $candidates] [$net getName] [[$driver getInst] getName] [[$driver getMTerm] getName] \
    [[[$driver getInst] getMaster] getName] $load_name [[[$load getInst] getMaster] getName] \
    [$first getName] [$second getName] [um $detour]]

# edits, between the start and end of incremental global routing; the extracted wires would not know the new pins,
# so timing goes back to estimates until the route is done
estimate_parasitics -placement
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the spares and their tie are held against repair; the hold is lifted for the edits and set again after them
set held [lmap object [list $first $second $tie] { expr {[$object isDoNotTouch] ? $object : [continue]} }]
foreach object $held { $object setDoNotTouch 0 }

[$first findITerm A] disconnect
[$second findITerm A] disconnect
set middle [odb::dbNet_create $block ${cluster}_pair]
set output [odb::dbNet_create $block ${cluster}_pair_out]
$load disconnect
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $output
$load connect $output
foreach object $held { $object setDoNotTouch 1 }

foreach touched [list $net $middle $output $tie] {
    set wire [$touched getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $flow_dir/${stage}_congestion.rpt

detailed_route -output_drc $flow_dir/${stage}_route_drc.rpt -or_seed $route_seed -verbose 1
set file [open $flow_dir/${stage}_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "router violations: $violations"
if {$violations} { error "the router left $violations violations" }

# a metal-only change: every cell keeps its master, place and orientation, and none comes or goes
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added"
    } elseif {[dict get $start_cells $name] ne $now} {
        lappend changed "$name [dict get $start_cells $name] now $now"
    }
    dict unset start_cells $name
}
foreach name [dict keys $start_cells] { lappend changed "$name removed" }
if {[llength $changed]} { error "[llength $changed] cells changed: [lrange $changed 0 9]" }

check_placement
check_supplies
check_antennas

write_db $flow_dir/$stage.odb
write_def $flow_dir/$stage.def
set spacers [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells [concat $tap_master $spacers] $flow_dir/$stage.v

extract_parasitics -ext_model_file $extraction_rules -for_timing
set slack_after [slacks [sta_pin $load]]

set file [open $flow_dir/$stage.changes w]
puts $file "net [$net getName] driver [[$driver getInst] getName]/[[$driver getMTerm] getName]\
    [[[$driver getInst] getMaster] getName] load $load_name [[[$load getInst] getMaster] getName]"
puts $file "cells [$first getName] [$second getName] $pair_master taken off [$tie getName]"
puts $file "nets [$middle getName] [$output getName] added"
foreach key {setup_slow setup_fast hold_slow hold_fast} {
    puts $file [format "slack %s %.1f %.1f" $key [dict get $slack_before $key] [dict get $slack_after $key]]
}
close $file
puts "trial: slack at $load_name before and after, in ps"
foreach key {setup_slow setup_fast hold_slow hold_fast} {
    puts [format "  %-10s %8.1f %8.1f" $key [dict get $slack_before $key] [dict get $slack_after $key]]
}

# the stage figures under the flow's own constraints, as the other stages report them
source flow/flow_constraints.tcl
source flow/report_timing.tcl
report_stage $stage
