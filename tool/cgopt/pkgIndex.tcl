package ifneeded cgopt 0.1 [list source [file join $dir cgopt.tcl]]
