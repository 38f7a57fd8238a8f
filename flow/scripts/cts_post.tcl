# SRAM clocks on the register tree, then timing and hold repair on the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf buffers beside their registers
#
# The tree builder leaves the leaf buffers of a gated subtree near the subtree's branch
# points. In run 18 a stage 6 slice's leaf buffer stood in the rule-map channel, 68 um from
# the centre of its 15 registers in the band, and the clock slew at those registers was
# 84.2 ps at TT against the sign-off limit of 60 ps (56 pins over, all on such leaves). Every
# buffer that drives only register clock pins moves to the centre of its registers when it
# lies more than 20 um from it; the longer wire then falls on the branch net above it, whose
# loads are buffer inputs. The legalizer then finds each a site nearby.
proc izola_drives_nothing { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
      && [llength [[$iterm getNet] getITerms]] > 1 } {
      return 0
    }
  }
  return 1
}

set leaf_moves 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^(BUF|INV)} [$master getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
    continue
  }
  set registers 0
  set others 0
  set dummies {}
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set sink [$iterm getInst]
    if { [string match "SDFH*" [[$sink getMaster] getName]] } {
      incr registers
      set box [$sink getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    } elseif { [izola_drives_nothing $sink] } {
      # the tree builder's dummy loads, which go with their buffer
      lappend dummies $sink
    } else {
      incr others
    }
  }
  if { $registers == 0 || $others > 0 } {
    continue
  }
  set x [expr {$x_sum / $registers}]
  set y [expr {$y_sum / $registers}]
  set box [$inst getBBox]
  set distance [expr {(abs(($x - ([$box xMin] + [$box xMax]) / 2.0))
    + abs(($y - ([$box yMin] + [$box yMax]) / 2.0))) / $dbu}]
  if { $distance > 20.0 } {
    foreach cell [concat [list $inst] $dummies] {
      $cell setLocation [expr {round($x - [[$cell getMaster] getWidth] / 2.0)}] \
        [expr {round($y - [[$cell getMaster] getHeight] / 2.0)}]
      $cell setPlacementStatus PLACED
    }
    incr leaf_moves
  }
}
utl::info FLW 880 "$leaf_moves leaf buffers moved to the centre of their registers."

# Registers far from their leaf buffer
#
# A leaf buffer at the centre of its registers can still leave one of them far out. In run 25
# (rule logging) a stage 7 slice's BUFx8 leaf clocked five registers within 20 um and a sixth
# 62 um away; the routed wire to it detoured, and that pin's clock slew was 60.5 ps at TT
# against the sign-off limit of 60 ps, with the next worst register at 49.4 ps. Every
# register more than 40 um from its leaf buffer now goes to a new buffer of the same cell,
# driven from the leaf buffer's input net and placed at the centre of the far registers that
# lie within 25 um of each other; the leaf buffer then moves to the centre of the registers
# that it keeps when it lies more than 20 um from it.
proc izola_centre_of { insts } {
  set x_sum 0.0
  set y_sum 0.0
  foreach inst $insts {
    lassign [izola_box_centre $inst] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  return [list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
}

proc izola_box_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc izola_place_at { cell x y } {
  $cell setLocation [expr {round($x - [[$cell getMaster] getWidth] / 2.0)}] \
    [expr {round($y - [[$cell getMaster] getHeight] / 2.0)}]
  $cell setPlacementStatus PLACED
}

set far_limit [expr {40.0 * $dbu}]
set group_radius [expr {25.0 * $dbu}]
set split_buffers 0
set split_registers 0
set leaf_buffers {}
foreach inst [$block getInsts] {
  if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
    continue
  }
  lappend leaf_buffers $inst
}
foreach inst $leaf_buffers {
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    continue
  }
  set registers {}
  set others 0
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set sink [$iterm getInst]
    if { [string match "SDFH*" [[$sink getMaster] getName]] } {
      lappend registers $sink
    } elseif { ![izola_drives_nothing $sink] } {
      incr others
    }
  }
  if { $registers eq {} || $others > 0 } {
    continue
  }
  lassign [izola_box_centre $inst] bx by
  set near {}
  set far {}
  foreach register $registers {
    lassign [izola_box_centre $register] x y
    if { abs($x - $bx) + abs($y - $by) > $far_limit } {
      lappend far $register
    } else {
      lappend near $register
    }
  }
  if { $far eq {} || $near eq {} } {
    continue
  }
  while { $far ne {} } {
    lassign [izola_box_centre [lindex $far 0]] x0 y0
    set group {}
    set rest {}
    foreach register $far {
      lassign [izola_box_centre $register] x y
      if { abs($x - $x0) + abs($y - $y0) <= $group_radius } {
        lappend group $register
      } else {
        lappend rest $register
      }
    }
    set far $rest
    set buffer [odb::dbInst_create $block [$inst getMaster] "leaf_split_$split_buffers"]
    set net [odb::dbNet_create $block "leaf_split_net_$split_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    foreach register $group {
      set pin [$register findITerm CLK]
      $pin disconnect
      $pin connect $net
    }
    izola_place_at $buffer {*}[izola_centre_of $group]
    incr split_buffers
    incr split_registers [llength $group]
  }
  lassign [izola_centre_of $near] x y
  if { abs($x - $bx) + abs($y - $by) > 20.0 * $dbu } {
    izola_place_at $inst $x $y
  }
}
utl::info FLW 881 "$split_registers registers more than 40 um from their leaf buffer moved to $split_buffers new leaf buffers."
detailed_placement

# Leaf nets of the register tree
#
# From the net that the SRAMs were on, the tree's buffers are followed down to the nets that
# clock registers. Clock gates start trees of their own and are not followed.
proc register_tree_leaves { root } {
  set leaves {}
  set pending [list $root]
  set seen [dict create]
  while { $pending ne {} } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match "SDFH*" [$master getName]] } {
        set clocks_registers 1
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if { $clocks_registers && $net ne $root } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend leaves $iterm
        }
      }
    }
  }
  return $leaves
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register tree against the gated subtrees
#
# The tree builder puts the clock gates on a tree of their own and delays the ungated
# registers' tree to meet the gates' subtrees, with a chain of single-fanout buffers at its
# root. The chain overshoots: the ungated flops' mean arrival was 30 ps (slow) and 19 ps
# (fast) after the gated flops'. It is cut back here, one buffer at a time, while that brings
# the two means closer at both corners.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

proc group_offset { root } {
  set ungated [dict create]
  foreach leaf [register_tree_leaves $root] {
    dict set ungated [[$leaf getNet] getName] 1
  }
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
      continue
    }
    set group [expr {[dict exists $ungated [[$clock_pin getNet] getName]] ? "ungated" : "gated"}]
    dict for {corner time} $corners {
      dict incr sums "$group $corner count"
      set key "$group $corner sum"
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $time}]
    }
  }
  set offsets [dict create]
  foreach corner {slow fast} {
    set ungated_mean [expr {[dict get $sums "ungated $corner sum"] / [dict get $sums "ungated $corner count"]}]
    set gated_mean [expr {[dict get $sums "gated $corner sum"] / [dict get $sums "gated $corner count"]}]
    dict set offsets $corner [expr {($ungated_mean - $gated_mean) * 1e12}]
  }
  return $offsets
}

proc single_fanout_buffers { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set chain {}
    set inst [$iterm getInst]
    while { [string match "BUF*" [[$inst getMaster] getName]] } {
      set loads {}
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if { [$load isInputSignal] } {
          lappend loads $load
        }
      }
      if { [llength $loads] != 1 } {
        break
      }
      lappend chain $inst
      set inst [[lindex $loads 0] getInst]
    }
    if { [llength $chain] > 1 } {
      return $chain
    }
  }
  return {}
}

set clock_root [$block findNet [lindex $::izola_macro_clocks 0 2]]
set chain [single_fanout_buffers $clock_root]
estimate_parasitics -placement
set offsets [group_offset $clock_root]
utl::report [format "Ungated registers against gated, as built: slow %+.1f ps, fast %+.1f ps, %d buffers\
  in series at the register tree's root" [dict get $offsets slow] [dict get $offsets fast] [llength $chain]]
set removed 0
set step 0.0
while { [llength $chain] > 1 && min([dict get $offsets slow], [dict get $offsets fast]) > $step / 2 } {
  set chain [lassign $chain inst]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if { [$load isInputSignal] } {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
  estimate_parasitics -placement
  set previous $offsets
  set offsets [group_offset $clock_root]
  set step [expr {min([dict get $previous slow] - [dict get $offsets slow],
    [dict get $previous fast] - [dict get $offsets fast])}]
  utl::report [format "  %d removed: slow %+.1f ps, fast %+.1f ps" $removed \
    [dict get $offsets slow] [dict get $offsets fast]]
}

# Nets from a leaf up to the root, through the tree's buffers only
proc tree_ancestors { net } {
  set nets [list $net]
  while { 1 } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} || ![string match "BUF*" [[$driver getMaster] getName]] } {
      return $nets
    }
    set net {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net eq {} || $net eq "NULL" } {
      return $nets
    }
    lappend nets $net
  }
}

# A tap buffer sits beside the driver of the net that it taps, so the tree's own nets keep
# their length and the tap's wire to the SRAM is its own.
proc place_tap { buffer net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set location [[$iterm getInst] getLocation]
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      return
    }
  }
}

# SRAM clock pins
#
# Each SRAM gets a buffer of the same cell as the leaf buffer nearest its clock pin, tapping
# that leaf's input. The wall's clock pins are at the north edge, about 100 um from the
# nearest flops, so that tap arrives late. Each tap therefore moves up the tree, one net at
# a time, while that brings the SRAM's clock nearer the registers' mean arrival.
set sram_buffers [dict create]
set index 0
foreach entry $::izola_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm $pin_name]
  set leaves [register_tree_leaves [$block findNet $net_name]]
  if { $leaves eq {} } {
    utl::error FLW 872 "Net $net_name has no register tree below it."
  }
  lassign [pin_centre $pin] pin_x pin_y
  set nearest {}
  set best {}
  foreach leaf $leaves {
    # A split leaf clocks the few registers that lay far out, not the registers around it,
    # so the SRAMs keep the taps that they had before the split.
    if { [string match "leaf_split_*" [[$leaf getInst] getName]] } {
      continue
    }
    lassign [pin_centre $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best eq {} || $distance < $best } {
      set best $distance
      set nearest $leaf
    }
  }
  set leaf_inst [$nearest getInst]
  set parent_net {}
  foreach iterm [$leaf_inst getITerms] {
    if { [$iterm isInputSignal] } {
      set parent_net [$iterm getNet]
    }
  }

  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $parent_net
      set buffer_input $iterm
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  $pin connect $net
  place_tap $buffer $parent_net
  dict set sram_buffers $inst_name [dict create buffer $buffer input $buffer_input \
    ancestors [tree_ancestors $parent_net] level 0 best_level 0 best_error {} done 0]
  utl::info FLW 873 [format "%s beside leaf %s, %.1f um from its clock pin" $inst_name \
    [$leaf_inst getName] [expr {double($best) / $dbu}]]
  incr index
}
global_connect

# Constraints again, now with port delays counted from the built tree
set ::clock_tree_built 1
source $::env(IZOLA_FLOW_SDC)
set_propagated_clock [all_clocks]

# SRAM clock arrival less the registers' mean, by corner
proc sram_clock_offsets { inst_name pin_name means } {
  set pin [get_pins $inst_name/$pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrivals clk_core] } {
    utl::error FLW 874 "$inst_name/$pin_name has no clk_core arrival."
  }
  set offsets {}
  dict for {corner time} [dict get $arrivals clk_core] {
    dict set offsets $corner [expr {($time - [dict get $means $corner]) * 1e12}]
  }
  return $offsets
}

proc report_sram_clocks { title } {
  lassign [::clock_arrival::measure clk_core] name pins means
  utl::report $title
  dict for {corner mean} $means {
    utl::report [format "  mean register clock arrival, corner %s: %.1f ps" $corner \
      [expr {$mean * 1e12}]]
  }
  foreach entry $::izola_macro_clocks {
    lassign $entry inst_name pin_name
    set line [format "  %-45s" $inst_name]
    dict for {corner offset} [sram_clock_offsets $inst_name $pin_name $means] {
      append line [format "  %s %+6.1f ps" $corner $offset]
    }
    utl::report $line
  }
}

# Walk each SRAM's buffer up the tree while its clock is late
for { set round 0 } { $round < 6 } { incr round } {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk_core] name pins means
  set moved 0
  foreach entry $::izola_macro_clocks {
    lassign $entry inst_name pin_name
    set state [dict get $sram_buffers $inst_name]
    if { [dict get $state done] } {
      continue
    }
    set offsets [sram_clock_offsets $inst_name $pin_name $means]
    set late [dict get $offsets slow]
    set error [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] { expr {abs($offset)} }]]
    if { [dict get $state best_error] eq {} || $error < [dict get $state best_error] } {
      dict set state best_error $error
      dict set state best_level [dict get $state level]
    }
    set level [dict get $state level]
    set ancestors [dict get $state ancestors]
    if { $late > 0 && $level + 1 < [llength $ancestors] } {
      set input [dict get $state input]
      set tap [lindex $ancestors [expr {$level + 1}]]
      $input disconnect
      $input connect $tap
      place_tap [dict get $state buffer] $tap
      dict set state level [expr {$level + 1}]
      incr moved
    } else {
      dict set state done 1
    }
    dict set sram_buffers $inst_name $state
  }
  if { $moved == 0 } {
    break
  }
}
dict for {inst_name state} $sram_buffers {
  set input [dict get $state input]
  set net [lindex [dict get $state ancestors] [dict get $state best_level]]
  if { [$input getNet] ne $net } {
    $input disconnect
    $input connect $net
    place_tap [dict get $state buffer] $net
  }
  utl::info FLW 875 [format "%s clocked from %s, %d levels above the leaf's input" $inst_name \
    [$net getName] [dict get $state best_level]]
}

# Clock path to each SRAM
#
# The wall's clock pins are at the north edge, up to 200 um from their taps in the band, and
# in run 7 one tap buffer drove that wire at up to 300 ps of slew. Each SRAM clock now runs
# through a buffer every 40 um or less, the last one beside its pin.
set segment_length [expr {round(40.0 * $dbu)}]
set ::izola_path_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::izola_path_index 0

proc izola_instance_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer between the net on an SRAM clock pin and the pin
proc izola_extend_clock { inst_name pin_name x y } {
  set block [ord::get_db_block]
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  set upstream [$pin getNet]
  set buffer [odb::dbInst_create $block $::izola_path_master "sram_clock_path_$::izola_path_index"]
  set net [odb::dbNet_create $block "sram_clock_path_net_$::izola_path_index"]
  incr ::izola_path_index
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Path buffers evenly between the tap buffer and the pin
proc izola_space_path { state pin } {
  lassign [izola_instance_centre [dict get $state buffer]] x0 y0
  lassign [pin_centre $pin] x1 y1
  set path [dict get $state path]
  set count [llength $path]
  for { set index 0 } { $index < $count } { incr index } {
    set share [expr {double($index + 1) / $count}]
    [lindex $path $index] setLocation [expr {round($x0 + ($x1 - $x0) * $share)}] \
      [expr {round($y0 + ($y1 - $y0) * $share)}]
  }
}

foreach entry $::izola_macro_clocks {
  lassign $entry inst_name pin_name
  set state [dict get $sram_buffers $inst_name]
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [izola_instance_centre [dict get $state buffer]] x0 y0
  lassign [pin_centre $pin] x1 y1
  set count [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $segment_length)))}]
  set path {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend path [izola_extend_clock $inst_name $pin_name $x1 $y1]
  }
  dict set state path $path
  dict set state level [dict get $state best_level]
  dict set state delays 0
  dict set sram_buffers $inst_name $state
  izola_space_path $state $pin
  utl::info FLW 876 "$inst_name: $count buffers on its clock path."
}

# Useful skew at the SRAMs
#
# An SRAM's clock is moved towards the point where its worst setup slack in (from the
# registers that launch into it) equals its worst setup slack out (its read paths). Later
# means one more buffer beside the pin, earlier means a tap one level up the tree. The walk
# at the trie SRAMs in run 7 left write data 94 ps short with 190 to 350 ps to spare on the
# read side. Each SRAM takes at most six delay buffers, about 100 ps at SS, and a later
# clock only while the hold slack at its inputs keeps 20 ps, because every input pin that
# a later clock breaks needs hold buffers of its own (over 1,000 pins on the trie SRAMs).
# The slacks are from placement parasitics before any repair.
proc izola_sram_slacks { inst_name clock_pin } {
  set inputs {}
  set outputs {}
  set holds {}
  foreach pin [get_pins $inst_name/*] {
    if { [get_property $pin lib_pin_name] eq $clock_pin } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend inputs $slack
      set hold [get_property $pin slack_min]
      if { [string is double -strict $hold] && abs($hold) < 1e6 } {
        lappend holds $hold
      }
    } else {
      lappend outputs $slack
    }
  }
  if { $inputs eq {} || $outputs eq {} || $holds eq {} } {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::min {*}$outputs] \
    [tcl::mathfunc::min {*}$holds]]
}

set skew_step 12.0
set max_delays 6
set hold_reserve 20.0
for { set round 0 } { $round < 10 } { incr round } {
  estimate_parasitics -placement
  set moved 0
  foreach entry $::izola_macro_clocks {
    lassign $entry inst_name pin_name
    set state [dict get $sram_buffers $inst_name]
    set slacks [izola_sram_slacks $inst_name $pin_name]
    if { $slacks eq {} } {
      continue
    }
    lassign $slacks slack_in slack_out hold_in
    set shift [expr {($slack_out - $slack_in) / 2.0}]
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    if { $shift > $skew_step && $hold_in > $hold_reserve && [dict get $state delays] < $max_delays } {
      lassign [pin_centre $pin] x y
      izola_extend_clock $inst_name $pin_name $x $y
      dict incr state delays
      incr moved
    } elseif { $shift < -$skew_step && [dict get $state delays] > 0 } {
      set last [[$pin getNet] getITerms]
      foreach iterm $last {
        if { [$iterm isOutputSignal] } {
          set delay_buffer [$iterm getInst]
        }
      }
      set upstream [[$delay_buffer findITerm A] getNet]
      set own_net [$pin getNet]
      $pin disconnect
      $pin connect $upstream
      odb::dbInst_destroy $delay_buffer
      odb::dbNet_destroy $own_net
      dict incr state delays -1
      incr moved
    } elseif { $shift < -$skew_step && [dict get $state level] + 1 < [llength [dict get $state ancestors]] } {
      dict incr state level
      set tap [lindex [dict get $state ancestors] [dict get $state level]]
      set input [dict get $state input]
      $input disconnect
      $input connect $tap
      place_tap [dict get $state buffer] $tap
      izola_space_path $state $pin
      incr moved
    }
    dict set sram_buffers $inst_name $state
  }
  if { $moved == 0 } {
    break
  }
}
foreach entry $::izola_macro_clocks {
  lassign $entry inst_name pin_name
  set state [dict get $sram_buffers $inst_name]
  lassign [concat [izola_sram_slacks $inst_name $pin_name] {{} {} {}}] slack_in slack_out hold_in
  utl::info FLW 877 [format "%s: tap %d levels up, %d delay buffers, setup in %s ps, out %s ps,\
    hold in %s ps" $inst_name [dict get $state level] [dict get $state delays] $slack_in \
    $slack_out $hold_in]
}
detailed_placement
estimate_parasitics -placement

# Port register balance
#
# The input register lies along the west edge and the output register along the east edge,
# behind clock gates of their own. In run 7 the output register was clocked 39 ps before the
# input register on average at SS, and the port registers spread over 84 ps. Every clock gate
# or leaf buffer that clocks port registers gets a delay buffer at its clock input, one at a
# time, while its port registers' mean arrival is more than 12 ps before the latest group's
# as built. One buffer adds about 16 ps at SS, and an aim taken afresh each round rose by that
# much every round. Groups of fewer than 16 port registers take part but do not set the aim.
proc izola_chain_cells { net direction } {
  # Cells reached from a net through buffers and inverters, forward to loads or back to drivers
  set found {}
  set pending [list $net]
  set seen [dict create]
  while { $pending ne {} } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { $direction eq "forward" && [$iterm isInputSignal] } {
        if { [regexp {^(BUF|INV|HB)} $master] } {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif { [string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "D" } {
          lappend found $inst
        }
      } elseif { $direction eq "back" && [$iterm isOutputSignal] } {
        if { [regexp {^(BUF|INV|HB)} $master] } {
          lappend pending [[$inst findITerm A] getNet]
        } elseif { [string match "SDFH*" $master] } {
          lappend found $inst
        }
      }
    }
  }
  return $found
}

proc izola_port_registers { } {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [regexp {^hdr_in_} $name] } {
      set cells [izola_chain_cells [$bterm getNet] forward]
    } elseif { [regexp {^hdr_out_} $name] } {
      set cells [izola_chain_cells [$bterm getNet] back]
    } else {
      continue
    }
    foreach inst $cells {
      dict set registers [$inst getName] $inst
    }
  }
  # rst_n and hdr_in_valid reach their registers through logic (the reset sampling register,
  # and the input valid register behind an AND gate). The sign-off command counts every
  # register on a port path, so these join the balance too.
  foreach name {rst_n hdr_in_valid} {
    foreach inst [izola_logic_fanout_registers [[[ord::get_db_block] findBTerm $name] getNet] 4] {
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

# Registers whose D pin a net reaches through at most `depth` combinational cells
proc izola_logic_fanout_registers { net depth } {
  set found {}
  set level [list $net]
  for { set step 0 } { $step <= $depth && $level ne {} } { incr step } {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if { [string match "SDFH*" $name] } {
          if { [[$iterm getMTerm] getName] eq "D" } {
            lappend found $inst
          }
        } elseif { [$master isCore] && ![string match "ICG*" $name] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set level $next
  }
  # By name, since handles sort by memory address
  set unique [dict create]
  foreach inst $found {
    dict set unique [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $unique]] { dict get $unique $name }]
}

# A register's group: the first clock gate above it, delayed at its clock input, or else the
# port registers on its leaf net, delayed by a buffer of their own
proc izola_group_of { register } {
  set net [[$register findITerm CLK] getNet]
  set leaf $net
  while { 1 } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} } {
      return [list leaf [$leaf getName]]
    }
    set master [[$driver getMaster] getName]
    if { [string match "ICG*" $master] } {
      return [list gate [$driver getName]]
    }
    if { ![regexp {^(BUF|INV)} $master] } {
      return [list leaf [$leaf getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc izola_delay_buffer { upstream x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::izola_path_master "port_clock_delay_$::izola_path_index"]
  set net [odb::dbNet_create $block "port_clock_delay_net_$::izola_path_index"]
  incr ::izola_path_index
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc izola_delay_group { key registers } {
  lassign $key kind name
  set block [ord::get_db_block]
  if { $kind eq "gate" } {
    set pin [[$block findInst $name] findITerm CLK]
    lassign [[$pin getInst] getLocation] x y
    set net [izola_delay_buffer [$pin getNet] $x $y]
    $pin disconnect
    $pin connect $net
    return
  }
  set upstream [[[lindex $registers 0] findITerm CLK] getNet]
  lassign [izola_instance_centre [lindex $registers 0]] x y
  set net [izola_delay_buffer $upstream $x $y]
  foreach register $registers {
    set pin [$register findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
}

proc izola_clock_arrival { register } {
  set pin [get_pins [$register getName]/CLK]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrivals clk_core slow] } {
    utl::error FLW 879 "[$register getName]/CLK has no clk_core arrival at the slow corner."
  }
  return [expr {[dict get $arrivals clk_core slow] * 1e12}]
}

set port_registers [izola_port_registers]
if { [llength $port_registers] < 1000 } {
  utl::error FLW 878 "Only [llength $port_registers] port registers found."
}
set groups [dict create]
foreach register $port_registers {
  dict lappend groups [izola_group_of $register] $register
}
set delays [dict create]
set aim {}
for { set round 0 } { $round < 6 } { incr round } {
  estimate_parasitics -placement
  # The path iterator reads arrivals as they stand, so timing is brought up to date first.
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {key registers} $groups {
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [izola_clock_arrival $register]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    dict set means $key $mean
    if { $round == 0 && [llength $registers] >= 16 && ($aim eq {} || $mean > $aim) } {
      set aim $mean
    }
  }
  set delayed 0
  dict for {key mean} $means {
    if { $mean < $aim - 12.0 } {
      izola_delay_group $key [dict get $groups $key]
      dict incr delays $key
      incr delayed
    }
  }
  utl::report [format "Port registers, round %d: %d groups, aim %.1f ps, %d delayed" $round \
    [dict size $groups] $aim $delayed]
  if { $delayed == 0 } {
    break
  }
}
dict for {key registers} $groups {
  utl::report [format "  %-4s %-55s %4d registers, %d delay buffers, mean clock arrival %.1f ps" \
    {*}$key [llength $registers] [expr {[dict exists $delays $key] ? [dict get $delays $key] : 0}] \
    [dict get $means $key]]
}
detailed_placement
estimate_parasitics -placement

# The port delays count from the port registers' mean arrival, which has moved.
source $::env(IZOLA_FLOW_SDC)
set_propagated_clock [all_clocks]

report_sram_clocks "SRAM clock arrival against the register mean, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Setup, then hold at both corners, with the flow's margins
#
# The platform bars every *xp* cell, the kit's delay cells among them. With buffers only,
# hold repair put in 10,922 cells here, mostly on SRAM inputs, so the delay cells are
# allowed for it.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_sram_clocks "SRAM clock arrival against the register mean, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
