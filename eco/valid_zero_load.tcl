set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(RESULTS)/eco.odb
