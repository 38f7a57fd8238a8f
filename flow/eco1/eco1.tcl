# Table 19 (slot disable) as a functional ECO on release 1.1's final database
#
# Run by flow/eco1/eco1.mk through ORFS's run target, in the flow variant eco1 of the revision.
# It writes 6_1_fill.odb and its SDC there, and ORFS's final report and GDS steps follow.

source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]
set start_dir $::env(IZOLA_ECO1_START_DIR)
set eco_dir $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $start_dir
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $eco_dir
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# 1.1's closure margins
set setup_margin $::env(IZOLA_ECO_SETUP_MARGIN)
set hold_margin $::env(IZOLA_ECO_HOLD_MARGIN)
set hold_target 14
set slew_margin 30

proc izola_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 910 "No net $name."
  }
  return $net
}

proc izola_add_cell { name master x y } {
  set cell [$::db findMaster $master]
  if { $cell eq "NULL" } {
    utl::error FLW 911 "No master $master."
  }
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc izola_connect { name pin net } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 912 "No instance $name."
  }
  [$inst findITerm $pin] connect $net
}

proc izola_move_pin { name pin net } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 912 "No instance $name."
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [izola_net $net]
}

# Worst setup and hold from a path search. OpenSTA's incremental worst-slack record can be left
# stale by edits (release 1.1's ECO read -1,100 ps from it with no path behind it).
proc izola_slack { title } {
  set result {}
  set text $title:
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path slack]
    lappend result $slack
    append text [format " %s %.1f ps at %s," $check $slack [get_full_name [get_property $path endpoint]]]
  }
  utl::report [string trimright $text ,]
  return $result
}

proc izola_drv { title } {
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  utl::report [format "%s: %d slew and %d capacitance violations" $title {*}$counts]
  return [tcl::mathop::+ {*}$counts]
}

# Worst setup and hold over the repair set's pins, in ps
proc izola_set_slack { title pins } {
  set setup 1e9
  set hold 1e9
  set worst ""
  foreach pin $pins {
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if { $pin_setup ne "INF" && $pin_setup < $setup } {
      set setup $pin_setup
    }
    if { $pin_hold ne "INF" && $pin_hold < $hold } {
      set hold $pin_hold
      set worst [get_full_name $pin]
    }
  }
  utl::report [format "%s: %d pins of the repair set, setup %.1f ps, hold %.1f ps (%s)" $title \
    [llength $pins] $setup $hold $worst]
  return [list $setup $hold]
}

# Slack and pin of every endpoint under a limit, by the pin's name. Ports are left out.
proc izola_endpoint_slacks { delay limit } {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 200000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if { [string first / $name] >= 0 } {
      dict set slacks $name [list [get_property $path slack] $pin]
    }
  }
  return $slacks
}

proc izola_read_spef { spef } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Start state
#
# Each net's pins are kept, so that the nets whose pins the ECO changes can be found at the end.
proc izola_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set start_pins [$net getName] [izola_net_pins $net]
  }
}
set start_cells [dict create]
set filler_masters {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend filler_masters [[$inst getMaster] getName]
  }
}
set filler_masters [lsort -unique $filler_masters]
utl::info FLW 913 "Start: [dict size $start_cells] cells, [dict size $start_pins] signal nets."

izola_read_spef $start_dir/6_final.spef
lassign [izola_slack "Release 1.1"] start_setup start_hold
set start_hold_slacks [izola_endpoint_slacks min 40]
set start_setup_slacks [izola_endpoint_slacks max 60]

# Edits
#
# The edits file is written by eco1_plan.py from the start database: new nets, the new cells
# at their planned places, the start pins moved to new nets, and the new flops in four chains.
global_route -start_incremental
source $::env(IZOLA_ECO1_EDITS)
global_connect
set new_cells $eco1_new_cells
utl::info FLW 914 "[llength $new_cells] cells added, [llength $eco1_changed_start_nets] start nets change pins."

# Fill is taken out in a window 8 um around each new cell's planned place
proc izola_remove_fill { cells } {
  set margin [expr {8 * [$::block getDbUnitsPerMicron]}]
  set windows {}
  foreach name $cells {
    lassign [[$::block findInst $name] getLocation] x y
    lappend windows [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
  }
  set removed 0
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  utl::info FLW 915 "$removed filler cells removed around [llength $cells] cells."
}
izola_remove_fill $new_cells

# Only cells that the given state lacks may move
proc izola_legalize { kept } {
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    if { [dict exists $kept [$inst getName]] } {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$::block findInst $name] setPlacementStatus $status
  }
  check_placement
}
izola_legalize $start_cells

# Parasitics: 1.1's extraction for every net whose pins stay, the placement estimate for the rest
set changed_file $eco_dir/6_eco1_changed_nets.txt
set file [open $changed_file w]
puts $file [join $eco1_changed_start_nets "\n"]
close $file
exec python3 [file dirname [info script]]/spef_without.py $start_dir/6_final.spef $changed_file \
  $eco_dir/6_eco1_start.spef >@ stdout
izola_read_spef $eco_dir/6_eco1_start.spef

# The repair set: the pins of the new flops and gate, the start pins that moved to new nets, and
# every sink of a clock net that gained pins. Scan enables are left out: their nets are trees of
# a hundred pins and more, which a hold buffer would send to the router whole.
set repair_pins {}
set clock_nets [list [izola_net $eco1_clock_net] [izola_net slot_off_clk]]
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      set inst [$iterm getInst]
      foreach data [$inst getITerms] {
        if { [$data isInputSignal] && [[$data getMTerm] getName] in {D SI ENA} } {
          lappend repair_pins [get_pins "[$inst getName]/[[$data getMTerm] getName]"]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set name [[$load getInst] getName]
      if { [$load isInputSignal] && [dict exists $start_cells $name] && [[$load getMTerm] getName] in {D SI} } {
        lappend repair_pins [get_pins "$name/[[$load getMTerm] getName]"]
      }
    }
  }
}
# and every endpoint that the edits took under a target, or further under it
proc izola_lowered { before after target } {
  set pins [dict create]
  dict for {name entry} $after {
    lassign $entry slack pin
    if { $slack < $target && ![string match */SE $name]
         && (![dict exists $before $name] || $slack < [lindex [dict get $before $name] 0] - 0.5) } {
      dict set pins $name $pin
    }
  }
  return $pins
}
set lowered [dict merge [izola_lowered $start_hold_slacks [izola_endpoint_slacks min 40] $hold_target] \
  [izola_lowered $start_setup_slacks [izola_endpoint_slacks max 60] $setup_margin]]
lappend repair_pins {*}[dict values $lowered]
utl::info FLW 922 "[dict size $lowered] endpoints lowered under a target by the edits."
set repair_pins [lsort -unique $repair_pins]
lassign [izola_slack "After the edits"] edit_setup edit_hold
izola_set_slack "After the edits" $repair_pins

# Repair by buffering and by sizing new cells only
#
# Slew and capacitance are repaired on the new nets only, and hold also on the nets into the
# repair set's pins. Every other net is left alone. A start cell is never marked dont_touch
# here, because a buffer cannot be put in front of a dont_touch cell's pin (RSZ-3006), so the
# start cells' masters are compared after the repair instead.
set_dont_use $::env(DONT_USE_CELLS)
proc izola_open_nets { nets } {
  set open [dict create]
  foreach net $nets {
    if { $net ni $::clock_nets && [$net getSigType] ni {POWER GROUND CLOCK} } {
      dict set open [$net getName] 1
    }
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch [expr {![dict exists $open [$net getName]]}]
  }
  utl::info FLW 916 "[dict size $open] nets open to repair."
}
set new_nets {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![dict exists $start_pins [$net getName]] } {
        lappend new_nets $net
      }
    }
  }
}
set hold_nets $new_nets
foreach pin $repair_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net ne "NULL" } {
    lappend hold_nets $net
  }
}

izola_open_nets $new_nets
repair_design -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN) -verbose
lassign [izola_set_slack "After repair_design" $repair_pins] set_setup set_hold
if { $set_setup < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap -verbose
}
izola_open_nets $hold_nets
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_target -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap -max_buffer_percent 1 -verbose
lassign [izola_set_slack "After the hold repair" $repair_pins] set_setup set_hold
izola_slack "After the hold repair"
izola_drv "After the hold repair"
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Pins that repair_timing leaves under the target (RSZ-0064) get delay cells of their own in
# front of them, from HB1 up, at most four in series, and a size that takes setup under its
# margin is undone.
proc izola_mend { pins target prefix } {
  set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set added 0
  foreach pin $pins {
    set start_hold [get_property $pin slack_min]
    if { $start_hold eq "INF" || $start_hold >= $target } {
      continue
    }
    set cells 0
    set stopped 0
    while { [get_property $pin slack_min] < $target && $cells < 4 && !$stopped } {
      incr added
      incr cells
      insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $pin -buffer_name ${prefix}_${added}_ \
        -net_name ${prefix}_net_${added}_
      set cell [get_full_name [get_cells ${prefix}_${added}_*]]
      set size 0
      while { [get_property $pin slack_min] < $target && $size < 3 } {
        replace_cell $cell [lindex $sizes [expr {$size + 1}]]
        if { [get_property $pin slack_max] < $::setup_margin } {
          replace_cell $cell [lindex $sizes $size]
          set stopped 1
          break
        }
        incr size
      }
    }
    utl::report [format "  %s: %d delay cells, hold %.1f to %.1f ps, setup %.1f ps" [get_full_name $pin] $cells \
      $start_hold [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  return $added
}
set mended [izola_mend $repair_pins $hold_target slot_off_hold]
utl::info FLW 923 "$mended delay cells put in front of repair-set pins under the target."
izola_set_slack "After the delay cells" $repair_pins

# No start cell resized or moved
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] && [dict get $start_cells $name] ne
       [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    lappend changed_cells $name
  }
}
if { $changed_cells ne {} } {
  utl::error FLW 919 "The repair changed [llength $changed_cells] start cells: [lrange $changed_cells 0 9]"
}
izola_legalize $start_cells

# Routing: only the nets whose pins changed lose their wires
proc izola_changed_nets { reference } {
  set nets {}
  foreach net [$::block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $reference $name] || [dict get $reference $name] ne [izola_net_pins $net] } {
      lappend nets $net
    }
  }
  return $nets
}

# The router can stop with DRT-1231 on pins that it finds no access to, on nets that the ECO
# did not touch (the sign-off command's closing notes). A route started again in the same
# session after that stop left 559 shorts in the release run, so the session stops instead and
# writes those nets down, and make runs the ECO again with their wires destroyed up front.
set no_access_file $eco_dir/6_eco1_no_access.txt
set no_access {}
if { [file exists $no_access_file] } {
  set file [open $no_access_file]
  set no_access [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
  utl::info FLW 927 "[llength $no_access] nets without pin access in an earlier attempt are routed again."
}

proc izola_route { nets report } {
  set names {}
  foreach name $::no_access {
    lappend nets [izola_net $name]
  }
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend names [$net getName]
  }
  set names [lsort -unique $names]
  utl::info FLW 917 "[llength $names] nets to route."
  set file [open $::eco_dir/6_eco1_route_[file rootname [file tail $report]].txt w]
  puts $file [join $names "\n"]
  close $file
  global_route -end_incremental
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  set output [utl::teeStringEnd]
  if { $failed } {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    set file [open $::no_access_file a]
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set net [[[$::block findInst [string range $pin 0 [expr {$slash - 1}]]] \
        findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts $file [$net getName]
      utl::warn FLW 921 "No access to $pin on net [$net getName]."
    }
    close $file
    utl::error FLW 920 "The ECO's detailed route stopped ($message), [expr {[llength $pins] / 2}] nets written to $::no_access_file."
  }
  if { ![design_is_routed] } {
    utl::error FLW 918 "The ECO left nets unrouted."
  }
  if { [file exists $report] && [file size $report] > 0 } {
    utl::error FLW 924 "The ECO's detailed route left violations in $report."
  }
  filler_placement $::filler_masters
  global_connect
  check_placement
  return $names
}

set routed_nets [izola_route [izola_changed_nets $start_pins] $::env(REPORTS_DIR)/6_eco1_drc.rpt]
set no_access {}

# extract_parasitics drops the router's patches from the database, so the routed database is
# written first and extracted in a session of its own.
proc izola_extract_apart { database name } {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(RESULTS_DIR)/$name.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec openroad -exit -no_splash -threads 1 $script >& $::env(LOG_DIR)/$name.log
  izola_read_spef $spef
}

orfs_write_db $eco_dir/6_1_fill.odb
izola_extract_apart $eco_dir/6_1_fill.odb 6_eco1_routed
lassign [izola_slack "After the route"] routed_setup routed_hold
izola_set_slack "After the route" $repair_pins
izola_drv "After the route"

# One buffer-only round when an endpoint is under the margin after the route: each such pin gets
# delay cells up to the target, legalized and routed the same way.
if { $routed_hold < $hold_margin } {
  set short_pins {}
  dict for {name entry} [izola_endpoint_slacks min $hold_margin] {
    lappend short_pins [lindex $entry 1]
  }
  utl::info FLW 925 "[llength $short_pins] endpoints under $hold_margin ps after the route."
  set round_pins [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set round_pins [$net getName] [izola_net_pins $net]
    }
  }
  set round_cells [dict create]
  set short_cells {}
  foreach inst [$block getInsts] {
    dict set round_cells [$inst getName] 1
  }
  foreach pin $short_pins {
    lappend short_cells [[[sta::sta_to_db_pin $pin] getInst] getName]
  }
  izola_remove_fill $short_cells

  # Taking the fill out leaves the estimate stale (EST-0104 in run 49's first ECO), so the
  # parasitics are read again.
  izola_read_spef $eco_dir/6_eco1_routed.spef
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  set mended [izola_mend $short_pins $hold_target slot_off_late]
  utl::info FLW 926 "$mended delay cells after the route."
  izola_legalize $round_cells
  lappend routed_nets {*}[izola_route [izola_changed_nets $round_pins] $::env(REPORTS_DIR)/6_eco1_round_drc.rpt]
  orfs_write_db $eco_dir/6_1_fill.odb
  izola_extract_apart $eco_dir/6_1_fill.odb 6_eco1_round
  lassign [izola_slack "After the round"] routed_setup routed_hold
  izola_set_slack "After the round" $repair_pins
  izola_drv "After the round"
}

set rerouted [llength [lsort -unique $routed_nets]]
set file [open $eco_dir/6_eco1_routed_nets.txt w]
puts $file [join [lsort -unique $routed_nets] "\n"]
close $file
proc izola_new_cells { } {
  set cells {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $::start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER" } {
      lappend cells [$inst getName]
    }
  }
  return $cells
}
set file [open $eco_dir/6_eco1_added.txt w]
puts $file [join [izola_new_cells] "\n"]
close $file
utl::report [format "ECO: %d cells added, %d nets routed again, %.1f minutes" \
  [llength [izola_new_cells]] $rerouted [expr {([clock seconds] - $started) / 60.0}]]
