source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] fanout_trees.tcl]
detailed_placement
source [file join [file dirname [info script]] clock_balance.tcl]
