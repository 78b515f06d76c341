package ifneeded penknife 1.0 [list source [file join $dir changelist.tcl]]
