source flow/settings/common.tcl
source flow/settings/corners.tcl
source flow/settings/final.tcl
set_thread_count 4
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set libs [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner]

# one corner a session, so that each view keeps its own clock-to-output
read_db $::env(VIEW_DB)
foreach lib $libs { read_liberty $lib }
source $platform/setRC.tcl
foreach {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/pgen_$corner.spef
read_spef $views/pgen_$corner.spef

# the written func constraints without set_driving_cell, which would add the port drivers to every arc
read_sdc $::env(VIEW_MODEL_SDC)
write_timing_model -library_name pgen_$corner $views/pgen_$corner.lib

# clock arrival at the registers that the port budgets count from, which a top needs to put them on its own ports
set file [open $::env(VIEW_MODEL_SDC)]
set references {}
foreach line [split [read $file] \n] {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} continue
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        error "$clock has two reference pins, [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
}
close $file
if {![dict size $references]} { error "no reference pin in $::env(VIEW_MODEL_SDC)" }
set file [open $views/pgen_${corner}_reference.txt w]
puts $file "# clock, reference pin, early and late arrival of its rising edge in ps, from an ideal edge at the clock pin"
dict for {clock pin} $references {
    with_output_to_variable report { report_arrival -digits 3 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} { error "no rising edge of $clock at $pin" }
    puts $file "$clock $pin $early $late"
}
close $file

# M1 to M7 blocked over the whole outline; on M8 and M9 only the supply straps are blocked, so that the chip can
# route over the block between them
if {$corner eq "SS"} {
    write_abstract_lef $views/pgen_straps.lef
    write_abstract_lef -bloat_occupied_layers $views/pgen.lef
    set obstructions {}
    foreach name {pgen_straps pgen} {
        set file [open $views/$name.lef]
        set text [read $file]
        close $file
        if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> section]} { error "no obstructions in $name.lef" }
        dict set obstructions $name $section
    }
    set kept {}
    foreach layer {M8 M9} {
        if {![regexp "    LAYER $layer ;\n(?:     RECT \[^\n\]*\n?)+" [dict get $obstructions pgen_straps] shapes]} {
            error "no $layer obstructions in pgen_straps.lef"
        }
        append kept [string trimright $shapes \n] \n
    }
    set bloated [dict get $obstructions pgen]
    if {![regsub "    LAYER M8 ;\n     RECT \[^\n\]*\n    LAYER M9 ;\n     RECT \[^\n\]*" $bloated [string trimright $kept \n] merged]} {
        error "the bloated abstract has no M8 and M9 cover to replace"
    }
    set text [string map [list $bloated $merged] $text]
    set file [open $views/pgen.lef w]
    puts -nonewline $file $text
    close $file
    file delete $views/pgen_straps.lef
}
