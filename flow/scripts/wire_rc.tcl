# Wire parasitics for estimates, as SET_RC_TCL
#
# The platform's values come from a correlation on other designs. On run 7, extraction gave
# the long M4 to M7 routes 11 to 33% more capacitance per micron than the global-route
# estimate (0.19 to 0.22 against 0.15 to 0.17 fF/um), with resistance within 8%, and setup
# lost 72 ps of data-path delay between the two. Short nets, mostly on M2 and M3, came out
# 16% lower. We read the platform's values and raise the capacitance of M4 to M7, and of the
# average signal wire that placement estimates use, so that repair aims at the extracted
# figure.

set platform_rc $::env(PLATFORM_DIR)/setRC.tcl
source $platform_rc

set capacitance_scale {M4 1.25 M5 1.25 M6 1.25 M7 1.25}
set signal_scale 1.10
set file [open $platform_rc]
set scaled 0
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
    -> layer resistance capacitance] && [dict exists $capacitance_scale $layer] } {
    set_layer_rc -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * [dict get $capacitance_scale $layer]}]
    incr scaled
  } elseif { [regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
    -> resistance capacitance] } {
    set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $signal_scale}]
    incr scaled
  }
}
close $file
if { $scaled != [dict size $capacitance_scale] + 1 } {
  error "wire_rc.tcl: $scaled of [expr {[dict size $capacitance_scale] + 1}] wire settings found in\
    $platform_rc"
}
