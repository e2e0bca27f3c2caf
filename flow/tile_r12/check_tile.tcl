# the tile's spare groups within reach of every cell, and its hold cells within their
# budget, on a final database; CHECK_DB names another database to check instead
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/spares.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/hold.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_db $::env(CHECK_DB)

set failed 0
if {[catch {spare_reach $spare_reach_um} message]} {
    puts "FAIL  spares: $message"
    set failed 1
} else {
    puts "pass  spares: every cell within $spare_reach_um um of a group"
}

set count [hold_buffer_count]
if {$count > $hold_buffer_limit} {
    puts "FAIL  hold cells: $count, more than $hold_buffer_limit"
    set failed 1
} else {
    puts "pass  hold cells: $count, at most $hold_buffer_limit"
}
if {$failed} {
    exit 1
}
