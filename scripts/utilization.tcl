if {[catch {
    foreach name {CHECK_DEF CHECK_REFERENCE_DEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
        if {![file exists $::env($name)]} { error "no file $::env($name)" }
    }
    source flow/settings/common.tcl
    source flow/settings/floorplan.tcl

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $memory_lefs] { read_lef $lef }

    # standard cells and macros over the core, without fill, decap and taps; spares count as cells
    proc utilization {def} {
        read_def $def
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set core [$block getCoreArea]
        set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
        set areas [dict create cells 0.0 macros 0.0 taps 0.0 fill 0.0 decap 0.0 spares 0.0]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            switch -glob -- [$master getType] {
                BLOCK* { set kind macros }
                CORE_WELLTAP { set kind taps }
                CORE_SPACER { set kind [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}] }
                CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL { set kind cells }
                default { error "[$inst getName] is a [$master getName] of type [$master getType]" }
            }
            dict set areas $kind [expr {[dict get $areas $kind] + $area}]
            if {[string match spare_* [$inst getName]]} {
                dict set areas spares [expr {[dict get $areas spares] + $area}]
            }
        }
        if {[dict get $areas macros] == 0.0} { error "$def holds no macros" }
        set share [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]
        set with_decap [expr {$share + 100.0 * [dict get $areas decap] / $core_area}]
        odb::dbChip_destroy [[ord::get_db] getChip]
        return [list $share $with_decap $core_area {*}[dict values $areas]]
    }

    lassign [utilization $::env(CHECK_REFERENCE_DEF)] reference_share
    lassign [utilization $::env(CHECK_DEF)] share with_decap core_area cells macros taps fill decap spares
    puts [format "core %.1f um2, cells %.1f um2 (spares %.1f um2), macros %.1f um2, taps %.1f um2, decap %.1f um2, fill %.1f um2" \
        $core_area $cells $spares $macros $taps $decap $fill]
    # decap against the free row area, which decap and fill share after the flow, where a floor is given
    set decap_text ""
    if {[info exists ::env(CHECK_DECAP_MIN)] && $::env(CHECK_DECAP_MIN) ne ""} {
        if {$decap + $fill <= 0.0} { error "no free row area in $::env(CHECK_DEF)" }
        set decap_share [expr {100.0 * $decap / ($decap + $fill)}]
        if {$decap_share < $::env(CHECK_DECAP_MIN)} {
            error [format "decap covers %.1f %% of the free row area, under the floor of %s %%" $decap_share $::env(CHECK_DECAP_MIN)]
        }
        set decap_text [format ", decap on %.1f %% of the free row area (at least %s %%)" $decap_share $::env(CHECK_DECAP_MIN)]
    }
    puts [format "PASS utilization: %.1f %% after the flow (%s), %.1f %% with its decap, %.1f %% at the scan-inserted netlist (%s), planned %g %%%s" \
        $share [file tail $::env(CHECK_DEF)] $with_decap $reference_share [file tail $::env(CHECK_REFERENCE_DEF)] [expr {100 * $utilization}] $decap_text]
} message]} {
    puts "FAIL utilization: $message"
    exit 1
}
