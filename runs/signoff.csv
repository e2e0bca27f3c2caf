name,figure,value
mlsd_tile,cell_area_um2,4391.42
mlsd_tile,core_area_um2,6681.26
mlsd_tile,die_area_um2,7060.56
mlsd_tile,excepted_endpoints,0
mlsd_tile,exceptions,2
mlsd_tile,hold_slack_ns,0.013952
mlsd_tile,period_ns,1
mlsd_tile,power_mw,11.3412
mlsd_tile,setup_slack_ns,0.04002
mlsd_tile,synth_cells,23565
mlsd_tile,timed_endpoints,19372
mlsd_tile,wire_length_um,141971
