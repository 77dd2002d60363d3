# core
set utilization 0.56
set aspect_ratio 1.2
set core_margin 2.16

# release 2.0 keeps the outline of releases 1.0 to 1.3, die 142.344 x 170.910 um: 2556 sites in 617 rows
# inside the margin, whatever area its synthesis has
if {$flow_release eq "2.0"} {
    set core_sites 2556
    set core_rows 617
}

# release 3.0, the compact outline: a core given in sites and rows, whose die is at most 20,679 um2 (15% under the
# 24,328 um2 of 1.0 to 2.0) with its height 1.2 times its width. The outline trials a to c run through global
# placement and global route side by side (make ... RELEASE=3.0 OUTLINE=a), each in a folder of its own.
if {$flow_release eq "3.0"} {
    set core_outlines {
        a {2350 567}
        b {2300 555}
        c {2250 543}
        d {2200 531}
        e {2150 519}
    }
    set core_outline c
    if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} { set core_outline $::env(OUTLINE) }
    lassign [dict get $core_outlines $core_outline] core_sites core_rows
    # planned utilization of cells and macros over the core of outline c at synthesis (72.25%, run r40)
    set utilization 0.72
}

# taps, closer than the 30 um rule of the kit
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
