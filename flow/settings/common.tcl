set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set flow_release $::env(FLOW_RELEASE)
set threads 8
# release 3.0 runs on four threads, so that its outline trials run side by side
if {$flow_release eq "3.0"} {
    set threads 4
}

# libraries: the slow corner, lvt and slvt
set site asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $::env(VT_FLAVOURS) { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set memory_lefs [lmap master $::env(MEMORIES) { string cat $platform/lef/$master.lef }]
set slow_libs $::env(SLOW_LIBS)

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layers {M8 M9}

# resistance per um of M8 and M9, which the platform leaves at zero, from the extraction rules
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# supply nets
set power_net VDD
set ground_net VSS

# cells that steps may not add: low-drive cells crowd the pin tracks, and flops come only from the netlist
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHLx* DLLx*}
