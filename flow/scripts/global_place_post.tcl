# After global placement: write-data gates to their pins, then the scan chains

source [file join [file dirname [file normalize [info script]]] write_gates.tcl]
source [file join [file dirname [file normalize [info script]]] scan_chains.tcl]
