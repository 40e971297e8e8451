source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] reset_synchronizers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
