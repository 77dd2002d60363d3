set previous_stage 5_grid
source flow/open.tcl
source flow/settings/scan.tcl

# every flop is rebuilt as its scan twin under the same name, since the masters differ in pins;
# D, CLK and QN keep their nets and SE joins the scan enable
set db [ord::get_db]
set enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp $plain_flop_pattern [[$inst getMaster] getName] -> drive vt]} continue
    set twin [$db findMaster [format $scan_flop_format $drive $vt]]
    if {$twin eq "NULL"} {
        error "no scan twin for [$inst getName]"
    }
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"

# the flops must all have a twin now
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "[$inst getName] is a [[$inst getMaster] getName], which has no scan twin"
    }
}

write_db $flow_dir/6_scan_swap.odb
write_def $flow_dir/6_scan_swap.def
