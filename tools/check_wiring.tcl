read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(WIRING_DEF)

# the layout tool's own wiring check: opens, dead ends, rings and joints by metal alone
set faults [check_wiring -verbose]
if {$faults > 0} {
    puts "FAIL  wiring: $faults faults in $::env(WIRING_DEF)"
    exit 1
}
puts "pass  wiring: 0 faults in $::env(WIRING_DEF)"
