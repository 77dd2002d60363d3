set previous_stage 7_global_place
source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl

# clock port of a flop, through buffers, inverters and clock gates
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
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
    error "no clock port reaches [$flop getName]"
}

# scan flops by clock port, with their places
set row_dbu [expr {round($stitch_row_height * $dbu)}]
array set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_dbu}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops([clock_port $inst]) [list $row $key $inst]
}

# serpentine order over the rows, then cut into the chains of each clock
set chain_ports {}
foreach {index port} $chains { dict lappend chain_ports $port $index }
set tie_nets {}
set report {}
dict for {port indexes} $chain_ports {
    if {![info exists flops($port)]} { error "no scan flops on $port" }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops($port)]] { lindex $entry 2 }]
    set count [llength $ordered]
    set chain_count [llength $indexes]
    set number 0
    foreach index $indexes {
        set first [expr {$number * $count / $chain_count}]
        set last [expr {($number + 1) * $count / $chain_count - 1}]
        set segment [lrange $ordered $first $last]
        incr number

        # A chain never ends on a synchronizer's first stage or a lane register. It ends on a register that synthesis
        # mapped with its reset where the segment has one, so that scan_out is known after reset.
        set end -1
        foreach rule [list "$chain_end_pattern" {.}] {
            set end [expr {[llength $segment] - 1}]
            while {$end >= 0 && ([regexp $no_end_pattern [[lindex $segment $end] getName]]
                    || ![regexp $rule [[lindex $segment $end] getName]])} { incr end -1 }
            if {$end >= 0} break
        }
        if {$end < 0} { error "chain $index holds no register that may end it" }
        set segment [concat [lreplace $segment $end $end] [list [lindex $segment $end]]]

        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach flop $segment {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_$index\_[$flop getName]"]
                $output connect $net
            }
        }

        # the port buffer of scan_out, or the port itself, moves from its tie onto the chain
        set out [$block findBTerm "scan_out\[$index\]"]
        set driver ""
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            lappend tie_nets [$input getNet]
            $input connect $net
        } else {
            lappend tie_nets [$out getNet]
            $out disconnect
            $out connect $net
        }
        lappend report [format "chain %d %s %d flops, %s to %s" $index $port [llength $segment] \
            [[lindex $segment 0] getName] [[lindex $segment end] getName]]
    }
}

# ties left without loads
foreach net [lsort -unique $tie_nets] {
    if {[$net getBTerms] ne ""} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {$loads eq ""} {
        foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $net
    }
}

global_connect
check_supplies
check_constraints

set file [open $flow_dir/scan_chains.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

write_db $flow_dir/8_scan_stitch.odb
write_def $flow_dir/8_scan_stitch.def
write_verilog -remove_cells $tap_master $flow_dir/8_scan_stitch.v
