source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/clock.tcl
open_stage place {slow fast}
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# tile insertion delay
# the tile's views give the latency from its clock pin to its registers
set tile_insertion [liberty_insertion $::env(TILE_LIB_SLOW) clk max_clock_tree_path $tile_pin_slew]
set tile_insertion_fast [liberty_insertion $::env(TILE_LIB_FAST) clk min_clock_tree_path $tile_pin_slew]
puts [format "cts: tile insertion %.1f ps slow, %.1f ps fast" $tile_insertion $tile_insertion_fast]

# memory clock pins off the tree
set memories {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        [$inst findITerm clk] disconnect
        lappend memories $inst
    }
}

# top region and ring trees
# the tiles come off the clock net while the tree builder runs, so that it balances the
# top's gated and free registers together and leaves the tile pins to the trunk below
set clock_net [[$block findBTerm clk] getNet]
set tiles [tile_insts]
foreach inst $tiles {
    [$inst findITerm clk] disconnect
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_skew_limit -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none

set top_loads {}
foreach iterm [$clock_net getITerms] {
    lappend top_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set top_root [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $top_loads] \
    -buffer_name clk_top_root -net_name clk_top]
lassign [pin_location [get_full_name $top_root]/A] root_x root_y
foreach inst $tiles {
    [$inst findITerm clk] connect $clock_net
}

# trunk
# the tile pins hang on a binary tree in the corridor, pairs first, so that every tile
# pin sees the same buffers and wire; the trunk root stands under the clock pin
set corridor_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] - $corridor / 2.0}]
set level {}
foreach inst $tiles {
    set box [[$inst findITerm clk] getBBox]
    lappend level [list [$inst getName]/clk [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
set depth 0
while {[llength $level] > 1} {
    incr depth
    set next {}
    foreach {first second} $level {
        set x [expr {([lindex $first 1] + [lindex $second 1]) / 2.0}]
        set buffer [insert_buffer -buffer_cell $trunk_buffer \
            -load_pins [get_pins [list [lindex $first 0] [lindex $second 0]]] \
            -location [list $x $corridor_y] -buffer_name clk_tiles_l$depth -net_name clk_tiles_l$depth]
        lappend next [list [get_full_name $buffer]/A $x]
    }
    set level $next
}
set tiles_root [lindex $level 0 0]

set pin_box [[$block findBTerm clk] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set trunk_root [insert_buffer -buffer_cell $trunk_buffer -net $clock_net \
    -location [list $pin_x $corridor_y] -buffer_name clk_trunk -net_name clk_trunk]

# top region branch
# repeaters along the corridor and then straight to the top root, one every repeater_step
set first_tile_x [ord::dbu_to_microns [[[lindex $tiles 0] getBBox] xMin]]
set turn_x [expr {max($root_x, $first_tile_x - $tile_channel / 2.0)}]
set path [list [list $pin_x $corridor_y] [list $turn_x $corridor_y] [list $root_x $root_y]]
set load [get_full_name $top_root]/A
foreach point [lreverse [points_along $path $repeater_step]] {
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $load] \
        -location $point -buffer_name clk_top_branch -net_name clk_top_branch]
    set load [get_full_name $buffer]/A
}
set top_branch $load

# memory clocks
# each memory hangs, through a buffer of its own next to the net's driver, on the lowest
# net of its writers' branch at which it leads them by memory_clock_lead at the fast
# corner; the buffer keeps the memory's wire off the tree
foreach inst $memories {
    set name [$inst getName]
    set writers [memory_writers $name]
    if {$writers eq {}} {
        error "cts: no register writes $name"
    }
    set net [leaf_net $writers]
    set best {}
    while {$net ne {}} {
        set driver [net_driver $net]
        set lead [hang_memory $inst $net $driver]
        if {$best eq {} || $lead > [lindex $best 1]} {
            set best [list $net $lead]
        }
        unhang_memory $inst
        if {$lead >= $memory_clock_lead || $driver eq {} || [get_full_name $driver] eq [get_full_name $top_root]} {
            break
        }
        set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $driver]/[clock_input $driver]]]]
    }
    lassign $best net lead
    hang_memory $inst $net [net_driver $net]
    puts [format "cts: %s on %s, %.1f ps ahead of its writers" $name $net $lead]
}

# balance
# the bus column must meet tile 0's registers, which are clocked the tile insertion after
# its pin; delay cells go on whichever branch is early, until one more would overshoot by
# more than it gains, the gain being measured at each cell after the first. The tile's
# registers are aimed balance_offset after the column, since the placed estimate puts the
# column early against them by that much at the slow corner
detailed_placement
estimate_parasitics -placement
set bus_registers [bus_register_clock_pins]
set step $delay_step
set previous {}
for {set round 0} {$round < $balance_rounds} {incr round} {
    set tile_arrival [expr {[get_property [lindex [tile_clock_pins] 0] arrival_max_rise] + $tile_insertion}]
    set top_arrival [mean_arrival $bus_registers max]
    set difference [expr {$tile_arrival - $top_arrival - $balance_offset}]
    puts [format "cts: round %d, tile 0 registers %.1f ps, bus column %.1f ps" $round $tile_arrival $top_arrival]
    if {$previous ne {}} {
        set step [expr {abs($difference - $previous)}]
    }
    if {abs($difference) < $step / 2.0} {
        break
    }
    set previous $difference
    if {$difference > 0} {
        set load $top_branch
    } else {
        set load $tiles_root
    }
    set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $load] \
        -location [pin_location $load] -buffer_name clk_delay -net_name clk_delay]
    if {$difference > 0} {
        set top_branch [get_full_name $buffer]/A
    } else {
        set tiles_root [get_full_name $buffer]/A
    }
    detailed_placement
    estimate_parasitics -placement
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree cts $tile_insertion $tile_insertion_fast $memories
save_stage cts def
