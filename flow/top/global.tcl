source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/hops.tcl
open_stage pins
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# first tile
set first_tile {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlsd_tile"
            && ($first_tile eq {} || [[$inst getBBox] xMin] < [[$first_tile getBBox] xMin])} {
        set first_tile $inst
    }
}

# bus column
# the launch and capture registers of the tile buses are found from the first tile's west pins,
# through the inverters that follow flops with only an inverted output
proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    expr {$inputs == 1}
}

proc bus_cells {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set cells {}
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq [$iterm getInst] || [$other isInputSignal] == [$iterm isInputSignal] || [$inst isBlock]} {
            continue
        }
        if {[dict exists $::registers [$inst getName]]} {
            lappend cells $inst
        } elseif {[single_input $inst]} {
            lappend cells $inst
            foreach next [$inst getITerms] {
                if {[$next isInputSignal] == [$iterm isInputSignal]} {
                    lappend cells {*}[bus_cells $next]
                }
            }
        }
    }
    return $cells
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set column {}
foreach iterm [$first_tile getITerms] {
    if {[string match w_* [[$iterm getMTerm] getName]]} {
        foreach inst [bus_cells $iterm] {
            dict set column [$inst getName] $inst
        }
    }
}
set east [expr {[[$first_tile getBBox] xMin] - [ord::microns_to_dbu $tile_channel]}]
set region [odb::dbRegion_create $block bus_column]
odb::dbBox_create $region [expr {$east - [ord::microns_to_dbu $bus_column]}] 0 $east [[$block getDieArea] yMax]
set group [odb::dbGroup_create $region bus_registers]
foreach inst [dict values $column] {
    $group addInst $inst
}
puts [format "global: %d bus cells in the column west of x %.3f um" [dict size $column] [ord::dbu_to_microns $east]]

# global placement
split_tie_nets
protect_hop_nets
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

release_hop_nets
save_stage global def
