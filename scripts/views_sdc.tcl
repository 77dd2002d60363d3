source flow/settings/common.tcl
source flow/settings/corners.tcl
source flow/settings/final.tcl
set_thread_count 4
set mode $::env(VIEW_MODE)
set sdc $::env(VIEWS_DIR)/pgen_$mode.sdc

# resolved at the slow corner, as sign-off reads it there; its sessions at the other corners count the port
# budgets from other registers near the mean
read_db $::env(VIEW_DB)
foreach lib $slow_libs { read_liberty $lib }
source $platform/setRC.tcl
foreach {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $extraction_rules -for_timing

# the budgets count from the extracted tree
set ::clock_tree_built 1
foreach file $::env(VIEW_SDC) { read_sdc $file }
write_sdc -digits 6 $sdc

# the writer ties each driving cell to the slow library; without that name the cell is found at every corner
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $sdc w]
puts -nonewline $file $text
close $file
