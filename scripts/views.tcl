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

if {$corner eq "SS"} {
    write_abstract_lef $views/pgen.lef
}
