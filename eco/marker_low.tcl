set previous_stage 13_final
source flow/open_corners.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
source flow/settings/spares.tcl
set stage marker_eco

# the fix routes on M2 to M4, which its local nets need, so that the masks above stay
set eco_signal_layers M2-M4
source $flow_dir/marker_eco_nets.tcl

# every cell as it stands, fill and decap included
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc um {value} { expr {double($value) / $::dbu} }
proc plain {name} { string map {\\ {}} $name }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

# registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} { dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst }
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name" }
    dict get $::registers $name
}

# grid clusters from the spare stage's list; the edge clusters stay for fixes at their ports
set grid_clusters {}
set file [open $flow_dir/spares.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^(spare_\d+) grid } $line -> cluster]} { lappend grid_clusters $cluster }
}
close $file
if {![llength $grid_clusters]} { error "no grid cluster in $flow_dir/spares.txt" }

# free spares: every input on its cluster's tie, every output open
proc free {inst} {
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || ![string match ${cluster}_lo [$net getName]] && ![string match ${cluster}_hi [$net getName]]} {
            return 0
        }
    }
    return 1
}
# a cluster's free cells by kind, as the spare check counts them, and the standard cells that the reach is
# measured from
set spare_reach 25.0
set reach_kinds {INV* BUF* NAND2* NOR2* AOI2* OAI2* XOR2* AO22* SDFH*}
set cluster_boxes {}
set cluster_cells {}
set standard_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_\d+)_} $name -> cluster]} {
        set box [$inst getBBox]
        if {[dict exists $cluster_boxes $cluster]} {
            lassign [dict get $cluster_boxes $cluster] left bottom right top
        } else {
            lassign {inf inf -inf -inf} left bottom right top
        }
        dict set cluster_boxes $cluster [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
            [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
        dict lappend cluster_cells $cluster $inst
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend standard_cells [centre $inst]
}
proc box_distance {point box} {
    lassign $point x y
    lassign $box left bottom right top
    expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}
}

# a spare that is its cluster's last free cell of a kind is taken only if every standard cell within reach of
# that cluster stays within reach of another cluster with a free cell of the kind
proc keeps_reach {spare} {
    regexp {^(spare_\d+)_} [$spare getName] -> cluster
    set master [[$spare getMaster] getName]
    set kind ""
    foreach pattern $::reach_kinds {
        if {[string match $pattern $master]} { set kind $pattern }
    }
    if {$kind eq ""} { return 1 }
    set others {}
    dict for {other cells} $::cluster_cells {
        foreach inst $cells {
            if {$inst eq $spare || [dict exists $::used [$inst getName]] || ![free $inst]} continue
            if {![string match $kind [[$inst getMaster] getName]]} continue
            if {$other eq $cluster} { return 1 }
            lappend others [dict get $::cluster_boxes $other]
            break
        }
    }
    set limit [expr {$::spare_reach * $::dbu}]
    set own [dict get $::cluster_boxes $cluster]
    foreach point $::standard_cells {
        if {[box_distance $point $own] > $limit} continue
        set covered 0
        foreach box $others {
            if {[box_distance $point $box] <= $limit} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            puts [format "fix: %s is the last free %s in reach of the cell at %.1f %.1f um" [$spare getName] \
                $kind [um [lindex $point 0]] [um [lindex $point 1]]]
            return 0
        }
    }
    return 1
}

# the free spare of a kind nearest to its anchors, by the sum of the distances
set used {}
set held_ties {}
proc take {kind anchors use} {
    set ranked {}
    foreach inst [$::block getInsts] {
        if {![regexp "^(spare_\\d+)_${kind}_\\d$" [$inst getName] -> cluster]} continue
        if {$cluster ni $::grid_clusters || [dict exists $::used [$inst getName]] || ![free $inst]} continue
        set gap 0
        foreach anchor $anchors { incr gap [distance [centre $inst] $anchor] }
        lappend ranked [list $inst $gap]
    }
    set best ""
    foreach entry [lsort -integer -index 1 $ranked] {
        if {[keeps_reach [lindex $entry 0]]} {
            set best $entry
            break
        }
    }
    if {$best eq ""} { error "no free $kind spare for $use" }
    lassign $best inst gap
    dict set ::used [$inst getName] [list [[$inst getMaster] getName] $use]
    puts [format "fix: %-22s %-20s %5.1f um from its anchors, for %s" [$inst getName] [[$inst getMaster] getName] \
        [um $gap] $use]

    # the hold against repair is lifted for the edits and set again after them
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    $inst setDoNotTouch 0
    foreach suffix {lo hi} {
        set tie [$::block findNet ${cluster}_$suffix]
        if {$tie ne "NULL" && [$tie isDoNotTouch]} {
            $tie setDoNotTouch 0
            dict set ::held_ties [$tie getName] $tie
        }
    }
    return $inst
}

# the found net of a function nearest to a place
proc found {label polarity near} {
    set best ""
    foreach name [dict get $::eco_nets $label $polarity] {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
        if {$net eq "NULL"} { set net [$::block findNet $name] }
        if {$net eq "NULL"} { error "no net $name for $label" }
        set from [driver $net]
        if {$from eq ""} continue
        set gap [distance [centre [$from getInst]] $near]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $net $gap] }
    }
    if {$best eq ""} { error "no $polarity net of $label" }
    return [lindex $best 0]
}

# nets whose pins change, for the router and the record
set touched {}
proc attach {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
    $inst setDoNotTouch $held
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::touched $name $net
    return $net
}

# the places the fix reads and drives
set register_cells [lmap inst [$block getInsts] { expr {[string match u_regs.* [$inst getName]] ? $inst : [continue]} }]
set sum_x 0
set sum_y 0
foreach inst $register_cells {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set register_block [list [expr {$sum_x / [llength $register_cells]}] [expr {$sum_y / [llength $register_cells]}]]
set launch [register u_out.launch_marker_n]
set launch_net [pin_net $launch D]
set forcing [driver $launch_net]
set rdata_ctrl [register {u_regs.core_rdata[1]}]
set rdata_id [register {u_regs.core_rdata[4]}]
puts [format "fix: register block centre %.1f %.1f um, %d cells" [um [lindex $register_block 0]] \
    [um [lindex $register_block 1]] [llength $register_cells]]

# MARKER_LOW: a spare flop of the grid cluster nearest the register block, on its clk_core leaf as it stands. It
# holds the inverted value, so that QN gives MARKER_LOW to its readers; its next state is rebuilt every cycle
# because the config clock gate also opens for other writes.
set flop [take flop [list $register_block] "MARKER_LOW register"]
set flop_place [centre $flop]
set marker_low [new_net eco_marker_low]
set hold [take nor2 [list $flop_place] "MARKER_LOW hold term"]
set next [take aoi22 [list $flop_place] "MARKER_LOW next state"]
set write_ctrl [found write_ctrl true [centre $next]]
attach $hold A $write_ctrl
attach $hold B [found core_reset true [centre $hold]]
attach $hold Y [new_net eco_marker_low_hold]
attach $next A1 $write_ctrl
attach $next A2 [found write_data true [centre $next]]
attach $next B1 [pin_net $hold Y]
attach $next B2 $marker_low
attach $next Y [new_net eco_marker_low_next]
attach $flop D [pin_net $next Y]
attach $flop QN $marker_low

# dac_marker: the polarity goes after the stopped and reset forcing, on the launch register's D net, from the
# cluster with the shortest detour between the forcing gate and the launch register
set xor [take xor2 [list [centre [$forcing getInst]] [centre $launch]] "dac_marker polarity"]

# the net is split at the end nearer the XOR, so that its wires up to there stay
if {[distance [centre $xor] [centre $launch]] < [distance [centre $xor] [centre [$forcing getInst]]]} {
    attach $xor A $launch_net
    attach $xor Y [new_net eco_marker_launch]
    attach $launch D [pin_net $xor Y]
} else {
    attach [$forcing getInst] [[$forcing getMTerm] getName] [new_net eco_marker_forced]
    attach $xor A [pin_net [$forcing getInst] [[$forcing getMTerm] getName]]
    attach $xor Y $launch_net
}
attach $xor B $marker_low

# read data: the new fields only on a register read, so that a write returns 0 and a port reset clears them
set read_place [list [expr {([lindex [centre $rdata_ctrl] 0] + [lindex [centre $rdata_id] 0]) / 2}] \
                     [expr {([lindex [centre $rdata_ctrl] 1] + [lindex [centre $rdata_id] 1]) / 2}]]
set not_read [take nand2 [list $read_place] "no register read (a write or a port reset)"]
attach $not_read A [found access_we complement [centre $not_read]]
attach $not_read B [found port_reset complement [centre $not_read]]
attach $not_read Y [new_net eco_not_read]

# CTRL[1]
set ctrl_read [take nor2 [list [centre $rdata_ctrl]] "CTRL read"]
attach $ctrl_read A [found select_ctrl complement [centre $ctrl_read]]
attach $ctrl_read B [pin_net $not_read Y]
attach $ctrl_read Y [new_net eco_ctrl_read]
set ctrl_field [take aoi21 [list [centre $rdata_ctrl]] "CTRL.MARKER_LOW read data, inverted"]
attach $ctrl_field A1 $marker_low
attach $ctrl_field A2 [pin_net $ctrl_read Y]
attach $ctrl_field B [pin_net $rdata_ctrl D]
attach $ctrl_field Y [new_net eco_rdata_ctrl_n]
set ctrl_driver [take inv [list [centre $rdata_ctrl]] "CTRL.MARKER_LOW read data"]
attach $ctrl_driver A [pin_net $ctrl_field Y]
attach $ctrl_driver Y [new_net eco_rdata_ctrl]
attach $rdata_ctrl D [pin_net $ctrl_driver Y]

# ID[4], REVISION 1: the read data's D net is an inverter's output, so the OAI21 takes the inverter's input and
# drives the net in its place; the inverter is left with an open output
set id_net [pin_net $rdata_id D]
set id_driver [driver $id_net]
if {![string match INV* [[[$id_driver getInst] getMaster] getName]]} {
    error "[[$id_driver getInst] getName] drives the D net of u_regs.core_rdata\[4\] and is no inverter"
}
set id_field [take oai21 [list [centre $rdata_id]] "ID.REVISION read data"]
attach $id_field A1 [found select_id complement [centre $id_field]]
attach $id_field A2 [pin_net $not_read Y]
attach $id_field B [pin_net [$id_driver getInst] A]
$id_driver disconnect
attach $id_field Y $id_net

# scan: the flop joins the nearest clk_core chain between two neighbours, with their scan enable; links into or out
# of synchronizers, spares and the output launch are left alone
set chains {}
set file [open $flow_dir/scan_chains.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) (\S+) \d+ flops, (\S+) to } $line -> number clock first]} {
        dict set chains [plain $first] [list $number $clock]
    }
}
close $file
proc scan_source {net} {
    while 1 {
        set from [driver $net]
        if {$from eq ""} { return "" }
        set inst [$from getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return "" }
        set net [pin_net $inst A]
    }
}
set best ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SI] eq "NULL"} continue
    set name [plain [$inst getName]]
    if {[regexp {^spare_|^u_out\.launch|u_sync\.} $name]} continue
    set link [[$inst findITerm SI] getNet]
    if {$link eq "NULL"} continue
    set source [scan_source $link]
    if {$source eq "" || [regexp {^spare_|^u_out\.launch|u_sync\.} [plain [$source getName]]]} continue
    set gap [expr {[distance [centre $inst] $flop_place] + [distance [centre $source] $flop_place]}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst $source $link] }
}
if {$best eq ""} { error "no scan link for the MARKER_LOW flop" }
lassign $best gap before after link

# the chain of that link, from its first flop
set head $after
while {[$head findITerm SI] ne "NULL"} {
    set previous [scan_source [pin_net $head SI]]
    if {$previous eq ""} break
    set head $previous
}
if {![dict exists $chains [plain [$head getName]]]} { error "[$head getName] heads no chain of scan_chains.txt" }
lassign [dict get $chains [plain [$head getName]]] chain chain_clock
if {$chain_clock ne "clk_core"} { error "the nearest link is on chain $chain of $chain_clock" }
attach $flop SI $link
attach $flop SE [pin_net $before SE]
attach $before SI $marker_low
puts [format "fix: scan chain %d, %s after %s and before %s, links %.1f um" $chain [$flop getName] \
    [$after getName] [$before getName] [um $gap]]

# spares and ties stay don't-touch
foreach name [dict keys $used] { [$block findInst $name] setDoNotTouch 1 }
dict for {name tie} $held_ties { $tie setDoNotTouch 1 }

# routing of the changed nets alone, below M5. No wire is destroyed: the router joins new pins to the wires that
# a net has, and cuts the branches to pins that left it, so that M5 and above stay as they are. The extracted
# wires would not know the new pins, so timing goes back to estimates until the route is done.
estimate_parasitics -placement
set_routing_layers -signal $eco_signal_layers -clock $clock_layers
regexp {^M(\d+)-M(\d+)$} $eco_signal_layers -> eco_bottom eco_top
foreach {layer adjustment} $layer_adjustments {
    regexp {\d+} $layer level
    if {$level >= $eco_bottom && $level <= $eco_top} { set_global_routing_layer_adjustment $layer $adjustment }
}
global_route -start_incremental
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

# the record that the own checks read
set file [open $flow_dir/$stage.changes w]
puts $file "# spare cells in use, scan insertion and nets of the release 1.3 fix, written by eco/marker_low.tcl"
dict for {name entry} $used {
    lassign $entry master use
    puts $file "spare $name $master $use"
}
puts $file "scan $chain [$flop getName] [$after getName] [$before getName]"
dict for {name net} $touched {
    puts $file "net $name"
}
close $file

# slack through the fix, then the stage figures under the flow's own constraints
extract_parasitics -ext_model_file $extraction_rules -for_timing
foreach inst [lmap name [dict keys $used] { $block findInst $name }] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        foreach {delay check} {max setup min hold} {
            foreach scene {slow fast} {
                with_output_to_variable text { report_checks -through $pin -path_delay $delay -scenes $scene -format slack_only }
                set slack [lindex [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] end]
                puts [format "fix: %-22s %s %s slack %s ps" [$inst getName] $check $scene $slack]
            }
        }
    }
}
source flow/flow_constraints.tcl
source flow/report_timing.tcl
report_stage $stage
