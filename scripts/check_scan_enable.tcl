source [file dirname [info script]]/flat_design.tcl

# a change of scan_en between WINDOW_EARLY and WINDOW_LATE ps after a rising clock edge
# at the pins must reach every SE pin after the latest register clock edge and settle
# before the earliest next one, at this corner; the hold and setup times of SE are
# left to the margin that this prints
set corner [env_value CHECK_CORNER]
set early [env_value WINDOW_EARLY]
set late [env_value WINDOW_LATE]
set period 10000.0
load_flat $corner flow
set_input_delay 0 -clock clk [get_ports scan_en]

set first 1e30
set last -1e30
set pins [get_pins -hierarchical */SE]
foreach pin $pins {
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value < 1e20} {
            set first [expr {min($first, $value)}]
            set last [expr {max($last, $value)}]
        }
    }
}
set clock_first 1e30
set clock_last -1e30
foreach pin [concat [register_clock_pins clk] [register_clock_pins ring_clk]] {
    set clock_first [expr {min($clock_first, [get_property $pin arrival_min_rise])}]
    set clock_last [expr {max($clock_last, [get_property $pin arrival_max_rise])}]
}
if {[llength $pins] == 0 || $first > 1e20 || $clock_first > 1e20} {
    puts "FAIL  scan_en $corner: no SE pin or register clock pin was timed"
    exit 1
}

set hold_room [expr {$early + $first - $clock_last}]
set setup_room [expr {$period + $clock_first - $late - $last}]
puts [format "scan_en %s: %d SE pins reached %.1f to %.1f ps after the pin, register clocks %.1f to %.1f ps" \
    $corner [llength $pins] $first $last $clock_first $clock_last]
if {$hold_room <= 0 || $setup_room <= 0} {
    puts [format "FAIL  scan_en %s: window %.0f to %.0f ps leaves %.1f ps after the last clock edge and %.1f ps before the next" \
        $corner $early $late $hold_room $setup_room]
    exit 1
}
puts [format "pass  scan_en %s: window %.0f to %.0f ps leaves %.1f ps after the last clock edge and %.1f ps before the next" \
    $corner $early $late $hold_room $setup_room]
