source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/spares.tcl
read_db $results/start.odb
set block [ord::get_db_block]
set plan $::env(ECO_PLAN)

# output_pin ITERM: the output pin of its instance
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# feeds_from NET REGISTER DEPTH: whether NET carries REGISTER's output through at most
# DEPTH buffers and inverters
proc feeds_from {net register depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst eq $register} {
            return 1
        }
        set master [[$inst getMaster] getName]
        if {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"
                    && [feeds_from [$input getNet] $register [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# output registers and the pin of their next-state gate that holds the last word
set moves {}
set sum_x 0.0
set sum_y 0.0
foreach register [$block getInsts] {
    if {![regexp {^u_reorder\.dec_data\\?\[(\d+)\\?\]} [$register getName] -> bit]} {
        continue
    }
    set data_net [[$register findITerm D] getNet]
    set gate ""
    foreach iterm [$data_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "plan: no driver on the data pin of [$register getName]"
    }
    set found {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [feeds_from [$iterm getNet] $register 2]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "plan: [llength $found] pins of [$gate getName] hold the output of [$register getName]"
    }
    set iterm [lindex $found 0]
    set box [$iterm getBBox]
    lappend moves [list $bit [$gate getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$register getName]]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
if {[llength $moves] != 16} {
    error "plan: [llength $moves] output registers found, 16 expected"
}

# the spare group nearest the gates lends its tie cell
set centre_x [expr {$sum_x / 16}]
set centre_y [expr {$sum_y / 16}]
set best ""
dict for {prefix cells} [spare_groups] {
    set tie [$block findInst ${prefix}_tie]
    set location [$tie getLocation]
    set distance [expr {hypot([lindex $location 0] - $centre_x, [lindex $location 1] - $centre_y)}]
    if {$best eq "" || $distance < $best} {
        set best $distance
        set group $prefix
    }
}
set tie [$block findInst ${group}_tie]
set tie_net [[output_pin $tie] getNet]
puts [format "plan: group %s, tie net %s, %.2f um from the gates' centre" $group [$tie_net getName] \
    [expr {$best / [$block getDbUnitsPerMicron]}]]

set out [open $plan w]
puts $out "bit\tinstance\tpin\tfrom\tto\tx0\ty0\tx1\ty1\tregister"
foreach move [lsort -integer -index 0 $moves] {
    lassign $move bit gate pin net x0 y0 x1 y1 register
    puts $out [join [list $bit $gate $pin $net [$tie_net getName] $x0 $y0 $x1 $y1 $register] "\t"]
    puts "plan: dec_data\[$bit\]: $gate/$pin from $net to [$tie_net getName]"
}
close $out

# every pin of the nets that the change touches, so that the router can be held to
# their old pin vias
set out [open $::env(ECO_PINS) w]
puts $out "net\tinstance\tpin\tx0\ty0\tx1\ty1"
set nets [list $tie_net]
foreach move $moves {
    lappend nets [$block findNet [lindex $move 3]]
}
foreach net $nets {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        puts $out [join [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    }
}
foreach move $moves {
    lassign $move bit gate pin net x0 y0 x1 y1
    puts $out [join [list [$tie_net getName] $gate $pin $x0 $y0 $x1 $y1] "\t"]
}
close $out
