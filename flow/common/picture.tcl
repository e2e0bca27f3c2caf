read_lef $::env(TECH_LEF)
set lefs $::env(SC_LEFS)
if {[info exists ::env(EXTRA_LEFS)]} {
    lappend lefs {*}$::env(EXTRA_LEFS)
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(DEF)

# cells and signal wires, with the supply nets dimmed out
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    $::env(PNG)
