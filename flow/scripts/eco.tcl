# Timing ECO on the routed design, as POST_DENSITY_FILL_TCL
#
# The fill step has copied 5_route.odb to 6_1_fill.odb. When the routed design misses setup or
# hold with extracted parasitics, we repair it here, route it again along its guides, and
# write 6_1_fill.odb over the copy. A clean design is left as it is.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set setup_margin $::env(IZOLA_ECO_SETUP_MARGIN)
set hold_margin $::env(IZOLA_ECO_HOLD_MARGIN)

# The hold margin is what the routed block must keep, since flat timing at the top reads hold
# 4 to 6 ps worse than the block alone (the sign-off command's closing notes). The ECO routes
# every net again, and in run 28 that took the worst hold from +10.2 ps after the repair to
# +3.2 ps, so the repair aims above the margin by an allowance for the new route. At FF the new
# route moved hold by 0.8 ps (standard deviation) over 10,168 endpoints and by 7.7 ps at most.
# An 8 ps allowance put 3,601 endpoints under the target (the flow's earlier repairs leave
# thousands between 14 and 18 ps) and stopped on the buffer limit (RSZ-0060). 4 ps put 240
# endpoints under it in the base revision.
set route_allowance 4
set hold_target [expr {$hold_margin + $route_allowance}]

# Parasitics of the routed wires, read for each corner
#
# The placement estimate goes in first and the extracted parasitics over it. The repairs then
# estimate each net they change afresh. Without it a changed net kept its old extracted
# parasitics: in run 35 a slew buffer shortened a path to a macro input, the hold repair still
# saw +22.4 ps there, and the routed design read -6.9 ps at FF.
proc izola_extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc izola_slack { title } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $title \
    $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  return [list $setup $hold]
}

# Slew and capacitance against Liberty's limits, as sign-off's electrical check reads them
# (run 14 passed 6 of its 14 electrical items on the routed design). The kit's Liberty sets no
# fanout limit, and sta::max_fanout_violation_count stopped on signal 11 without one (run 18).
proc izola_drv { title } {
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  utl::report [format "%s: %d slew and %d capacitance violations" $title {*}$counts]
  return [tcl::mathop::+ {*}$counts]
}

izola_extract 6_1_eco_before
lassign [izola_slack "Routed design"] setup hold
set drv [izola_drv "Routed design"]
if { $setup >= $setup_margin && $hold >= $hold_margin && $drv == 0 } {
  utl::info FLW 890 "No ECO: setup and hold meet their margins, and no electrical violation."
  return
}

# Repair with the routed parasitics and the flow's cells; the kit's delay cells are freed for
# the hold repair only (below)
set_dont_use $::env(DONT_USE_CELLS)

# The fill step's environment holds no FILL_CELLS, so the fillers put back are those taken out.
set filler_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend filler_masters [[$inst getMaster] getName]
  }
}
set filler_masters [lsort -unique $filler_masters]
if { $filler_masters eq {} } {
  utl::error FLW 893 "No filler cells in the routed design."
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
# Slew and capacitance are repaired in every ECO, and not only when the routed design breaks a
# limit: the ECO routes every net again, and in run 18 that turned 0 slew violations into 22
# (322.5 ps against 320 ps at FF, on two BUFx10 nets of 99 and 43 loads) that no repair saw.
# The slew margin is wider than the flow's 20%. In run 33 the new route raised the worst load
# slew at FF of the nets over 100 ps by up to 32%, and one BUFx10 net of 91 loads went from
# 250.0 to 323.5 ps with almost the same wire capacitance. At 30% a net must start under
# 224 ps, which leaves room for a 43% rise.
set eco_slew_margin 30
repair_design -slew_margin $eco_slew_margin -cap_margin $::env(CAP_MARGIN) -verbose
if { $setup < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent 5 -verbose
}
# The delay cells are freed only now, as in cts_post.tcl: freed before repair_design (run 22),
# they became wire repeaters, and an HB1xp67 left three pins at 361 ps against 320 ps at FF.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_target -max_buffer_percent 5 -verbose

# Hold delay cells of just enough delay
#
# In run 26 (base) sign-off read -74.4 ps of setup at SS on six endpoints, all behind rst_n,
# where the clock tree step had left 202 ps. This ECO's hold repair had put two HB4xp67 delay
# cells on the path from rst_n through its input buffer and an AND gate to the input valid
# register. In run 28 (the same stage inputs) that register's hold slack on the routed design
# was -20.2 ps in the ECO's two-corner view and -33 ps at SS and FF in one-corner sessions
# like sign-off's, and its setup slack at SS 296.5 ps. A replica of the hold repair on that
# database put one HB4xp67 there, 155 ps at SS and 72 ps at FF, which left hold at +70.2 ps
# against the 10 ps margin and setup at +83.1 ps in the two-corner view: the repair takes the
# largest delay cell, and its view of setup is kinder to this path than sign-off's.
# Each delay cell that this ECO added therefore steps down the kit's delay cells (HB4, HB3,
# HB2, HB1 of its Vt) while the hold slack at its output stays at or above the repair's
# target; where the setup slack there is under the setup margin, it may go down to half that.
# A step that breaks its floor is undone. Slacks are the worst over both corners, and
# get_property gives them in the SDC's unit, ps.
proc izola_pin_slacks { pin } {
  list [get_property $pin slack_max] [get_property $pin slack_min]
}
set trimmed 0
set steps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $before $name] || ![regexp {^HB([2-4])xp67_(ASAP7_75t_.*)$} $master -> size vt] } {
    continue
  }
  set pin [get_pins $name/Y]
  lassign [izola_pin_slacks $pin] setup_slack hold_slack
  set first $master
  while { $size > 1 } {
    set floor [expr {$setup_slack < $setup_margin ? $hold_target / 2.0 : $hold_target}]
    set smaller HB[expr {$size - 1}]xp67_$vt
    replace_cell $name $smaller
    lassign [izola_pin_slacks $pin] new_setup new_hold
    if { $new_hold < $floor } {
      replace_cell $name $master
      break
    }
    set master $smaller
    set size [expr {$size - 1}]
    set setup_slack $new_setup
    set hold_slack $new_hold
    incr steps
  }
  if { $master ne $first } {
    incr trimmed
    utl::report [format "  %s: %s to %s, setup %.1f ps, hold %.1f ps" $name $first $master \
      $setup_slack $hold_slack]
  }
}
utl::info FLW 894 "$trimmed hold delay cells stepped down ($steps steps) to the least delay that keeps their hold floor."

# Endpoints that the repair leaves under its target
#
# repair_timing -hold gives up on a few endpoints (RSZ-0064). In run 29 it left the logging
# revision's input valid register at +4.3 ps with almost 200 ps of setup, and sign-off read
# +3.4 ps there at FF. Each cell pin still under the repair's target gets a delay cell of its
# own in front of it, from HB1 up until hold reaches the target, and a size that takes setup
# under its margin is undone. A pin with too little setup for HB1 is left and reported. A pin
# comes once for each clock that captures there, and insert_buffer appends a number to the
# names it is given.
# Pins were taken only under the margin until run 37: the repair left hold WNS at +10.0 ps
# (base, run 36) and +10.7 ps (logging, run 37) in this view, the new route took pins that sat
# between the margin and the target under it, and sign-off read +9.8 and +7.8 ps at FF, at
# macro address inputs. This view read the same figures as sign-off after the route. A pin
# now needs the route allowance above the margin before the route.
proc izola_short_pins { limit } {
  set pins [dict create]
  foreach end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 5000 \
      -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    if { [string first / $name] >= 0 } {
      dict set pins $name [$end pin]
    }
  }
  return $pins
}

proc izola_mend { pins prefix setup_margin hold_target } {
  set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set cells {}
  dict for {name pin} $pins {
    lassign [izola_pin_slacks $pin] setup_slack hold_slack
    if { $setup_slack < $setup_margin + 50 } {
      utl::report [format "  %s: left at hold %.1f ps, setup %.1f ps" $name $hold_slack $setup_slack]
      continue
    }
    set index [expr {[llength $cells] + 1}]
    insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $pin -buffer_name ${prefix}_${index}_ \
      -net_name ${prefix}_net_${index}_
    set cell [get_full_name [get_cells ${prefix}_${index}_*]]
    lappend cells $cell
    set size 0
    lassign [izola_pin_slacks $pin] new_setup new_hold
    while { $new_hold < $hold_target && $size < [llength $sizes] - 1 } {
      replace_cell $cell [lindex $sizes [expr {$size + 1}]]
      lassign [izola_pin_slacks $pin] next_setup next_hold
      if { $next_setup < $setup_margin } {
        replace_cell $cell [lindex $sizes $size]
        break
      }
      incr size
      set new_setup $next_setup
      set new_hold $next_hold
    }
    utl::report [format "  %s: %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" $name \
      [lindex $sizes $size] $hold_slack [get_property $pin slack_min] $setup_slack \
      [get_property $pin slack_max]]
  }
  return $cells
}

set mended [llength [izola_mend [izola_short_pins $hold_target] eco_hold $setup_margin $hold_target]]
utl::info FLW 895 "$mended hold endpoints mended with a delay cell of their own."
lassign [izola_slack "After the hold repair"] repaired_setup repaired_hold
# In runs 34 and 36 this view read setup -1,107 ps on one endpoint here and +46.2 ps after the
# route. The worst path is written out whenever setup is under its margin at this point.
if { $repaired_setup < $setup_margin } {
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
}
detailed_placement
check_placement -verbose

# The detailed router starts over on a design with any wires left (run 7's ECO trial reached
# four million violations and crashed), so every signal net loses its wires and is routed
# again along its guides. The guides of the nets that the repair touched come from the
# incremental global route.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name]
    || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    incr changed
  }
}
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 891 "$changed cells changed, $cleared nets to route again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 892 "The ECO left nets unrouted."
}

filler_placement $filler_masters
global_connect
check_placement

# extract_parasitics drops the router's patches from the database (the sign-off command's
# routing notes), so the routed database is written first and extracted in a session of its
# own, and this session reads the result.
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

proc izola_read_spef { spef } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
izola_extract_apart $::env(RESULTS_DIR)/6_1_fill.odb 6_1_eco_after
lassign [izola_slack "After the ECO"] routed_setup routed_hold
izola_drv "After the ECO"
if { $routed_hold >= $hold_margin } {
  return
}

# Hold after the route
#
# The new route moves hold by a few ps either way. In the trial of this ECO on run 37's routed
# database, every pin had +14.0 ps or more before the route and one macro write-data input
# came out at +8.9 ps at FF. Each cell pin left under the margin gets a delay cell of its own.
# Every other cell is locked while the new cells are legalized, and only the new cells' nets
# are routed again, so the rest of the routing stays as it is. The database is replaced only
# when that route is complete and clean and hold has improved.
set short_pins [izola_short_pins $hold_margin]
set round_db $::env(RESULTS_DIR)/6_1_eco_round.odb
set round_drc $::env(REPORTS_DIR)/6_1_eco_round_drc.rpt
if { [catch {
  remove_fillers
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }

  # The edits above leave the estimate stale (EST-0104 in the first trial), so the parasitics
  # are read again.
  izola_read_spef $::env(RESULTS_DIR)/6_1_eco_after.spef
  global_route -start_incremental
  set cells [izola_mend $short_pins eco_late $setup_margin $hold_target]
  foreach cell $cells {
    [$block findInst $cell] setPlacementStatus PLACED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  set nets {}
  foreach cell $cells {
    foreach iterm [[$block findInst $cell] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
      }
    }
  }
  utl::info FLW 896 "[llength $cells] delay cells after the route, [llength $nets] nets to route again."
  global_route -end_incremental
  detailed_route -output_drc $round_drc -verbose 1
  filler_placement $filler_masters
  global_connect
  check_placement
} message] } {
  utl::warn FLW 897 "The hold round after the route stopped, and its database is dropped: $message"
  return
}
set markers [expr {[file exists $round_drc] ? [file size $round_drc] : 0}]
if { ![design_is_routed] || $markers > 0 } {
  utl::warn FLW 898 "The hold round after the route left unrouted nets or DRC markers, and its database is dropped."
  return
}
orfs_write_db $round_db
izola_extract_apart $round_db 6_1_eco_round
lassign [izola_slack "After the hold round"] round_setup round_hold
set round_drv [izola_drv "After the hold round"]
if { $round_hold > $routed_hold && $round_setup >= min($routed_setup, $setup_margin) && $round_drv == 0 } {
  file copy -force $round_db $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info FLW 899 "The hold round after the route replaces 6_1_fill.odb."
} else {
  utl::warn FLW 900 "The hold round after the route did not improve hold, and its database is dropped."
}
