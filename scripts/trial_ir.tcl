# Static IR drop of a placed trial, for comparing outlines before routing. Sign-off's ir check needs a routed
# design, so this estimate spreads a stated standard-cell power over the cells by their area, puts each macro at
# its stated power, and solves the supply grid of the database with the kit's sheet and via resistances. The grid
# is fed at its block pins on their highest layer, as sign-off feeds it: the pins on lower layers become plain
# straps. The same method on a signed-off layout's placement calibrates it.
#   TRIAL_IR_DB       placed database
#   TRIAL_IR_CELL_MW  power of the standard cells, mW
#   TRIAL_IR_MACRO_MW list of macro master and mW
#   TRIAL_IR_REPORT   file for the result line
source flow/settings/common.tcl
set_thread_count 2

if {[catch {
    foreach name {TRIAL_IR_DB TRIAL_IR_CELL_MW TRIAL_IR_MACRO_MW TRIAL_IR_REPORT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    }
    read_db $::env(TRIAL_IR_DB)
    foreach lib $::env(TYPICAL_LIBS) { read_liberty $lib }
    foreach sdc $::env(SDC_FUNC) { read_sdc $sdc }

    # the kit's resistance per um of each layer and per cut of each via (kohm), taken from its RC settings, and
    # the flow's figures for M8 and M9, which the kit leaves out; a layer's sheet resistance is that per um times
    # its minimum width
    set per_um {}
    rename set_layer_rc kit_set_layer_rc
    proc set_layer_rc {args} {
        set options [dict create {*}$args]
        set name [expr {[dict exists $options -layer] ? [dict get $options -layer] : [dict get $options -via]}]
        if {[dict exists $options -resistance]} { dict set ::per_um $name [dict get $options -resistance] }
    }
    source $platform/setRC.tcl
    rename set_layer_rc {}
    rename kit_set_layer_rc set_layer_rc
    foreach {layer resistance} $top_layer_resistance { dict set per_um $layer $resistance }
    # the grid stops at M9, so V9 and Pad carry nothing; they take the figures of V8 and M9 so that the solver
    # guesses none
    dict set per_um V9 [dict get $per_um V8]
    dict set per_um Pad [dict get $per_um M9]
    set tech [ord::get_db_tech]
    set sheets {}
    dict for {name resistance} $per_um {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "no layer $name" }
        if {[$layer getType] eq "CUT"} {
            set ohms [expr {$resistance * 1000.0}]
        } else {
            set ohms [expr {$resistance * 1000.0 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
        }
        $layer setResistance $ohms
        lappend sheets [format "%s %.3g" $name $ohms]
    }
    puts "sheet and cut resistances, ohm: [join $sheets {, }]"

    # power: standard cells by area, macros as stated; fill, decap and taps draw none
    set block [ord::get_db_block]
    set macro_mw [dict create {*}$::env(TRIAL_IR_MACRO_MW)]
    set area 0.0
    set cells {}
    set macro_total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {![dict exists $macro_mw [$master getName]]} { error "no stated power for [$master getName]" }
            set mw [dict get $macro_mw [$master getName]]
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
            set macro_total [expr {$macro_total + $mw}]
        } elseif {[$master getType] eq "CORE" || [string match CORE_TIE* [$master getType]]} {
            set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
            lappend cells $inst $cell_area
            set area [expr {$area + $cell_area}]
        } else {
            set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        }
    }
    if {$area <= 0} { error "no standard cells in $::env(TRIAL_IR_DB)" }
    foreach {inst cell_area} $cells {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TRIAL_IR_CELL_MW) * 1e-3 * $cell_area / $area}]
    }

    # supply pins below the highest pin layer of their net stay as straps but feed nothing
    foreach name [list $power_net $ground_net] {
        set net [$block findNet $name]
        set top 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}] }
            }
        }
        set wire [odb::dbSWire_create $net ROUTED]
        set kept 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set feeds {}
                foreach box [$bpin getBoxes] {
                    set layer [$box getTechLayer]
                    odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                    if {[$layer getRoutingLevel] == $top} {
                        lappend feeds [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                odb::dbBPin_destroy $bpin
                if {![llength $feeds]} continue
                set pin [odb::dbBPin_create $bterm]
                foreach feed $feeds { odb::dbBox_create $pin {*}$feed }
                $pin setPlacementStatus FIRM
                incr kept [llength $feeds]
            }
        }
        if {!$kept} { error "$name has no pin on its highest layer" }
        puts "trial IR: $name fed at $kept pin shapes on routing level $top"
    }

    set results {}
    foreach {net volts} [list $power_net 0.7 $ground_net 0.0] {
        set_pdnsim_net_voltage -net $net -voltage $volts
        analyze_power_grid -net $net -voltage_file $::env(TRIAL_IR_REPORT).$net.csv
        set worst 0.0
        set file [open $::env(TRIAL_IR_REPORT).$net.csv]
        while {[gets $file line] >= 0} {
            set fields [split $line ,]
            if {[llength $fields] < 4 || ![string is double -strict [lindex $fields end]]} continue
            set drop [expr {abs([lindex $fields end] - $volts)}]
            if {$drop > $worst} { set worst $drop }
        }
        close $file
        if {$worst <= 0} { error "no node voltage read for $net" }
        lappend results [format "%s %.2f %%" $net [expr {100.0 * $worst / 0.7}]]
    }
    set line [format "trial IR: %s; cells %.1f mW by area, macros %.1f mW" [join $results {, }] $::env(TRIAL_IR_CELL_MW) $macro_total]
    set file [open $::env(TRIAL_IR_REPORT) w]
    puts $file $line
    close $file
    puts $line
} message]} {
    puts "FAIL trial IR: $message"
    exit 1
}
