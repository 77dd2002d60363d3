set previous_stage 2_macros
source flow/open.tcl
source flow/settings/pins.tcl

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set middle_x [expr {($die_left + $die_right) / 2}]
set middle_y [expr {($die_bottom + $die_top) / 2}]

if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
    # a release that keeps the pins of an earlier one puts each where that one has it
    source $::env(PIN_PLACES)
} else {
    # lanes: fixed places at an even pitch, so that each launch flop can stand in front of its pin
    set first [expr {$middle_y + ([llength $lane_order] - 1) * $lane_pitch / 2}]
    foreach port $lane_order {
        place_pin -pin_name $port -layer $horizontal_pin_layer -location [list $die_right $first] -force_to_die_boundary
        set first [expr {$first - $lane_pitch}]
    }

    # register port in the west half of the north edge
    set_io_pin_constraint -pin_names [port_names $register_port_pins] \
        -region top:[expr {$die_left + $pin_corner_keepout}]-[expr {$middle_x - $pin_corner_keepout}]

    # core clock, reset and start at the middle of the north edge
    set_io_pin_constraint -pin_names [port_names $core_control_pins] \
        -region top:[expr {$middle_x - $pin_corner_keepout}]-[expr {$middle_x + $pin_corner_keepout}]

    # scenario stream at the middle of the west edge, beside the FIFO
    set_io_pin_constraint -pin_names [port_names $stream_pins] \
        -region left:[expr {$middle_y - $stream_span / 2}]-[expr {$middle_y + $stream_span / 2}]

    # test ports on the south edge
    set_io_pin_constraint -pin_names [port_names $test_pins] -region bottom:*

    place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance $pin_corner_keepout
}

write_db $flow_dir/3_pins.odb
write_def $flow_dir/3_pins.def
