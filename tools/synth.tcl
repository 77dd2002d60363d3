set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SYNTH_DIR)
set_thread_count 8

# slow corner: lvt first, which sets the units, then slvt, then the memories
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVOURS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $::env(MEMORIES) {
    read_lef $platform/lef/$memory.lef
}
flow_source $platform/setRC.tcl

# cells: DFFHQx4 has no scan twin, the layout adds the scan flops, and low-drive cells crowd the pin tracks
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers keep their names and polarity for the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top pgen {*}$::env(DESIGN_FILES)
foreach sdc $::env(SDC_FUNC) {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist $out/pgen.v
