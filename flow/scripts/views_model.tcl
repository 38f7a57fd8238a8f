# Timing model of one corner, and the block's own timing of a few arcs to check it against

source [file dirname [info script]]/views_corner.tcl
set out $::env(IZOLA_VIEWS_OUT)
set design $::env(IZOLA_VIEWS_DESIGN)
set library ${design}_$corner

# Clocks only
#
# write_timing_model sets its own port delays and puts loads and derates aside, and a driving
# cell would count into every arc, so the model reads the clock files and nothing else. Both
# clocks go into one cell, exclusive as in the flow.
read_sdc constraints/clk_core.sdc
read_sdc constraints/scan_clk.sdc
set_clock_groups -logically_exclusive -group [get_clocks clk_core] -group [get_clocks scan_clk]
set_propagated_clock [all_clocks]
write_timing_model -library_name $library -cell_name $design $out/$library.lib.raw

# Supplies as pg_pins
#
# The model declares VDD and VSS as plain inputs, which a chip netlist would have to drive.
set file [open $out/$library.lib.raw]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set type [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
  set name [$bterm getName]
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
  if {[regsub $pattern $text $replacement text] != 1} {
    error "views: supply $name is not a plain input pin of $library"
  }
  append maps "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
}
if {![regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text]} {
  error "views: no nom_voltage in $library"
}
set file [open $out/$library.lib w]
puts -nonewline $file $text
close $file
file delete $out/$library.lib.raw

# Block figures
#
# Each arc as the model defines it, from the worst path at the port: an ideal input edge with no
# input delay, no uncertainty, 4 fF on the outputs. Each arc is measured once as the model sees
# it and once with the sign-off derates of the functional SDC.
set period [get_property [get_clocks clk_core] period]
set_clock_uncertainty 0 [all_clocks]
set inputs [get_ports {hdr_in_data[0] hdr_in_data[255] hdr_in_data[511] hdr_in_valid rst_n}]
set outputs [get_ports {hdr_out_data[0] hdr_out_data[255] hdr_out_data[511] hdr_out_valid}]
set_input_delay 0 -clock clk_core $inputs
set_output_delay 0 -clock clk_core $outputs
set load 4
set_load $load $outputs

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  set end [lindex $ends 0]
  if {[get_name [$end target_clk]] ne "clk_core"} {
    error "views: $args ends on [get_name [$end target_clk]]"
  }
  return [sta::time_sta_ui [$end slack]]
}

proc block_figures {inputs outputs period} {
  set figures {}
  foreach port $inputs {
    foreach edge {rise fall} {
      set setup [worst_slack -${edge}_from $port -path_delay max]
      set hold [worst_slack -${edge}_from $port -path_delay min]
      lappend figures [list [get_name $port] $edge setup [expr {$setup eq "none" ? "none" : $period - $setup}]]
      lappend figures [list [get_name $port] $edge hold [expr {$hold eq "none" ? "none" : -$hold}]]
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      set slack [worst_slack -${edge}_to $port -path_delay max]
      lappend figures [list [get_name $port] $edge clock_to_output [expr {$slack eq "none" ? "none" : $period - $slack}]]
    }
  }
  return $figures
}

set bare [block_figures $inputs $outputs $period]
set derates [open $::env(IZOLA_VIEWS_DERATES)]
foreach line [split [read $derates] \n] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
close $derates
set derated [block_figures $inputs $outputs $period]

set table [open $out/log/model_block_$corner.tsv w]
puts $table [join {port edge check block block_derated load} \t]
foreach row $bare other $derated {
  set row_load [expr {[lindex $row 2] eq "clock_to_output" ? $load : ""}]
  puts $table [join [concat $row [list [lindex $other 3] $row_load]] \t]
}
close $table
