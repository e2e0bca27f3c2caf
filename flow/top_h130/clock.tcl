# as the 1.0 GHz grade's
source [file join [file dirname [info script]] .. top clock.tcl]
