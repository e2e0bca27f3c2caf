source [file dirname [info script]]/flat_design.tcl

# leakage of a routed level at one corner, from its Liberty with the timer's default
# activity, so that two layouts compare on the same terms
set corner [env_value LEAKAGE_CORNER]
set database [env_value LEAKAGE_DB]
set libraries [env_value LEAKAGE_LIBS]
require $database {*}$libraries

foreach library $libraries {
    read_liberty $library
}
read_db $database

lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
if {$leakage eq "" || $leakage <= 0} {
    puts "FAIL no leakage figure for $database"
    exit 1
}
set slvt 0
foreach inst [get_cells *] {
    if {[string match *_SL [get_property $inst ref_name]]} {
        incr slvt
    }
}
puts [format "leakage %s: %.4f mW, %d cells, %d SLVT (%s)" $corner [expr {$leakage * 1e3}] \
    [llength [get_cells *]] $slvt $database]
