# Changes on the routed top

source [file join [file dirname [info script]] clock_balance_route.tcl]
source [file join [file dirname [info script]] repair_route.tcl]
source [file join [file dirname [info script]] port_hold_pad.tcl]
source [file join [file dirname [info script]] vt_recover.tcl]
