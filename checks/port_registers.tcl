# Clock skew and insertion delay at the header port registers, one corner per session
#   IZOLA_DB=X.odb [IZOLA_SPEF=X.spef] IZOLA_CORNER=SS|FF openroad -exit checks/port_registers.tcl

proc fail {message} {
  puts "PORT REGISTER CHECK FAIL: $message"
  exit 1
}

foreach name {IZOLA_DB IZOLA_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set db $::env(IZOLA_DB)
set corner $::env(IZOLA_CORNER)
if {$corner ni {SS FF}} {
  fail "IZOLA_CORNER must be SS or FF, not $corner"
}
set spef [expr {[info exists ::env(IZOLA_SPEF)] ? $::env(IZOLA_SPEF) : ""}]
foreach file [concat $db $spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Libraries as in mode_timing.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
dict for {group release} $releases {
  foreach vt {L R SL} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $lib_dir/$sram.lib
}
read_db $db
set block [ord::get_db_block]

# Repeaters and registers by master
set cell_kind {}
set clock_pin {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set lib_cell [sta::find_liberty_cell $name]
    set kind other
    if {$lib_cell ne "NULL" && $lib_cell ne ""} {
      if {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
        set kind repeater
      } else {
        foreach lib_pin [get_lib_pins -quiet [get_full_name $lib_cell]/*] {
          if {[get_property $lib_pin is_register_clock]} {
            set kind register
            dict set clock_pin $name [get_property $lib_pin name]
          }
        }
      }
    }
    dict set cell_kind $name $kind
  }
}

# Follows the port nets through repeaters, forward to D pins for inputs and back to the
# driving flop for outputs, and tags every register reached with its group.
proc trace_ports {patterns group} {
  set pending {}
  set ports 0
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr ports
        if {[$bterm getNet] ne "NULL"} {
          lappend pending [$bterm getNet]
        }
      }
    }
  }

  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$group eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [dict get $::cell_kind [[$inst getMaster] getName]] {
        repeater {
          foreach next [$inst getITerms] {
            set onward [expr {$group eq "input" ? [$next isOutputSignal] : [$next isInputSignal]}]
            if {$onward && [$next getNet] ne "NULL"} {
              lappend pending [$next getNet]
            }
          }
        }
        register {
          if {$group eq "output" || [[$iterm getMTerm] getName] eq "D"} {
            set name [$inst getName]
            if {![dict exists $::registers $name $group]} {
              dict set ::registers $name inst $inst
              dict set ::registers $name $group 1
              dict incr ::group_count $group
            }
          }
        }
      }
    }
  }
  return $ports
}

set registers {}
set group_count {input 0 output 0}
set input_ports [trace_ports {hdr_in_valid {hdr_in_data\[*\]}} input]
set output_ports [trace_ports {hdr_out_valid {hdr_out_data\[*\]}} output]
puts "header ports: $input_ports inputs, $output_ports outputs"
if {$input_ports == 0 || $output_ports == 0} {
  fail "header ports missing in $db"
}
if {[dict get $group_count input] == 0 || [dict get $group_count output] == 0} {
  fail "port registers missing, [dict get $group_count input] input and [dict get $group_count output] output"
}

# Parasitics and constraints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc constraints/izola_acl_func.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set clock [get_clocks -quiet clk_core]
if {$clock eq ""} {
  fail "clock clk_core is not defined"
}
set period [get_property $clock period]
set limit [expr {0.05 * $period}]

# Clock arrivals
# We take the late rise arrival at every register, so the same derate applies throughout.
set dbu [$block getDbUnitsPerMicron]
set arrivals {}
set unclocked {}
dict for {name entry} $registers {
  set inst [dict get $entry inst]
  set pin_name $name/[dict get $clock_pin [[$inst getMaster] getName]]
  set pin [get_pins -quiet $pin_name]
  set arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6
      || [get_full_name $clock] ni [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]} {
    lappend unclocked $pin_name
    continue
  }
  set groups {}
  foreach group {input output} {
    if {[dict exists $entry $group]} {
      lappend groups $group
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend arrivals [list $arrival [join $groups ,] [string map {\\ ""} $name] $x $y]
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] port registers without a clk_core arrival, for example [lrange $unclocked 0 4]"
}

proc spread {rows} {
  set values [lmap row $rows {lindex $row 0}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Report
set arrivals [lsort -real -index 0 $arrivals]
puts [format "clock %s, period %.2f ps, corner %s, parasitics %s" [get_full_name $clock] $period $corner \
  [expr {$spef eq "" ? "estimated from placement" : $spef}]]
puts [format "%-8s %6s %9s %9s %9s" group count min mean max]
foreach group {input output all} {
  set rows [expr {$group eq "all" ? $arrivals : [lsearch -all -inline -index 1 $arrivals *$group*]}]
  lassign [spread $rows] count min mean max
  puts [format "%-8s %6d %9.1f %9.1f %9.1f" $group $count $min $mean $max]
}
lassign [spread $arrivals] count min mean max
set skew [expr {$max - $min}]

puts "earliest and latest clock arrivals (ps, location in um)"
foreach row [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
  lassign $row arrival groups name x y
  puts [format "  %8.1f  %-12s (%8.2f, %8.2f)  %s" $arrival $groups $x $y $name]
}

set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
puts [format "port registers %s: %d input, %d output, skew %.1f ps (limit %.2f ps), insertion delay %.1f ps, %s" \
  $corner [dict get $group_count input] [dict get $group_count output] $skew $limit $mean $verdict]
if {$verdict eq "FAIL"} {
  exit 1
}
