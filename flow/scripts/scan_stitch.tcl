# Scan chains stitched by clock gate and location, as POST_GLOBAL_PLACE_TCL
#
# The flops are ordered along a serpentine path of horizontal stripes and cut into one
# chain per scan_in port, of equal length. ASAP7's SDFH has only QN, so every chain inverts
# at each flop, and the shift test counts on that.
#
# Every clock gate starts a subtree of its own, and the subtrees' arrivals spread over about
# 60 ps at the fast corner. A chain that steps between subtrees at every few flops needs a
# hold buffer string at most of its SI pins, so the flops of one gate stay together: the
# gates' groups follow the serpentine by their centres, and each group's flops follow it
# inside the group.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Stripe height of the serpentine, about forty rows
set stripe [expr {round(10.8 * $dbu)}]

# Net seen past any buffers that buffer_ports put on a port
proc port_net { name direction } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if { $direction eq "in" } {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [string match "BUF*" [$master getName]] } {
        return [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $net
}

# Where the chain's last flop joins an output port: the input of the port's buffer, or the
# port itself when a tie cell drives it directly. The constant cells behind that point
# feed nothing else and are returned for removal.
proc output_join { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set driver [port_driver [$bterm getNet]]
  if { $driver eq "" } {
    return [list $bterm {}]
  }
  set inst [$driver getInst]
  if { [string match "TIE*" [[$inst getMaster] getName]] } {
    return [list $bterm [expr {[llength [[$driver getNet] getITerms]] == 1 ? $inst : {}}]]
  }
  if { ![string match "BUF*" [[$inst getMaster] getName]] } {
    utl::error FLW 850 "Port $name is driven by [$inst getName], not a constant."
  }
  set join [$inst findITerm A]
  set dead {}
  set net [$join getNet]
  while { [llength [$net getITerms]] == 2 && [$net getBTerms] eq {} } {
    set driver [port_driver $net]
    if { $driver eq "" } {
      break
    }
    lappend dead [$driver getInst]
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return [list $join $dead]
}

proc port_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A scan_out port that a tie cell drove had no buffer from buffer_ports. It gets one of the
# same cell as the other output ports, placed at the port, so that no flop drives a pin.
proc add_port_buffer { bterm net chain } {
  set block [ord::get_db_block]
  set master ""
  foreach port [$block getBTerms] {
    set driver [port_driver [$port getNet]]
    if { [$port getIoType] eq "OUTPUT" && $driver ne ""
      && [string match "BUF*" [[[$driver getInst] getMaster] getName]] } {
      set master [[$driver getInst] getMaster]
      break
    }
  }
  if { $master eq "" } {
    utl::error FLW 855 "No buffered output port to take a buffer cell from."
  }
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 856 "[$bterm getName] buffered by [$master getName]."
}

# Position along the serpentine: stripe, then x, reversed in odd stripes
proc serpentine { x y stripe } {
  set band [expr {$y / $stripe}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

# Header registers at the chain ends
#
# In func mode scan_in[i] is timed to the first flop of chain i and scan_out[i] from its last
# (the architecture's scan plan: scan_out is driven by a functional flop in func), so the
# sign-off command counts both among the registers on port paths, whose clock arrivals must
# lie near their mean. Run 14 had 32 such flops wherever the serpentine cut the chains, three
# of them more than 47 ps from the mean at SS. Each chain therefore starts at a header input
# register and ends at a header output register, which the clock tree step balances with the
# rest of the header's registers. The ends are taken nearest the chain's ports.
proc header_registers { pattern direction } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL" } {
      continue
    }
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while { $pending ne {} } {
      set pending [lassign $pending net]
      if { [dict exists $seen [$net getId]] } {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { $direction eq "in" && [$iterm isInputSignal] } {
          if { [regexp {^(BUF|INV|HB)} $master] } {
            lappend pending [[$inst findITerm Y] getNet]
          } elseif { [string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "D" } {
            dict set found [$inst getName] $inst
          }
        } elseif { $direction eq "out" && [$iterm isOutputSignal] } {
          if { [regexp {^(BUF|INV|HB)} $master] } {
            lappend pending [[$inst findITerm A] getNet]
          } elseif { [string match "SDFH*" $master] } {
            dict set found [$inst getName] $inst
          }
        }
      }
    }
  }
  return [dict values $found]
}

# The free register nearest the port, removed from the list in the caller's variable
proc nearest_register { port_name candidates_var } {
  upvar $candidates_var candidates
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach inst $candidates {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if { $best < 0 || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if { $best < 0 } {
    utl::error FLW 857 "No header register left for $port_name."
  }
  set inst [lindex $candidates $best]
  set candidates [lreplace $candidates $best $best]
  return $inst
}

set chains [llength [get_ports scan_in*]]
set input_registers [header_registers {hdr_in_data*} in]
set output_registers [header_registers {hdr_out_data*} out]
if { [llength $input_registers] < $chains || [llength $output_registers] < $chains } {
  utl::error FLW 858 "[llength $input_registers] input and [llength $output_registers] output\
    header registers found for $chains chains."
}
set heads {}
set tails {}
set ends [dict create]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set head [nearest_register "scan_in\[$chain\]" input_registers]
  set tail [nearest_register "scan_out\[$chain\]" output_registers]
  lappend heads $head
  lappend tails $tail
  dict set ends [$head getName] 1
  dict set ends [$tail getName] 1
}

# Flops by clock net, the net of their gate or the ungated clock
set groups [dict create]
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] && ![dict exists $ends [$inst getName]] } {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock [[$inst findITerm CLK] getNet]
    set group [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    dict lappend groups $group [list {*}[serpentine $x $y $stripe] $inst $x $y]
  }
}

# Groups in serpentine order of their centres, flops in that order inside each group
set ranked {}
dict for {group members} $groups {
  set x_sum 0
  set y_sum 0
  foreach member $members {
    incr x_sum [lindex $member 3]
    incr y_sum [lindex $member 4]
  }
  set count [llength $members]
  lappend ranked [list {*}[serpentine [expr {$x_sum / $count}] [expr {$y_sum / $count}] $stripe] \
    $group]
}
set ranked [lsort -integer -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]
set flops {}
foreach entry $ranked {
  set members [lsort -integer -index 1 [dict get $groups [lindex $entry 2]]]
  set members [lsort -integer -index 0 $members]
  lappend flops {*}$members
}

set count [llength $flops]
set loose {}
set net_index 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set previous [port_net "scan_in\[$chain\]" in]
  set members [list [lindex $heads $chain]]
  for { set index $first } { $index <= $last } { incr index } {
    lappend members [lindex $flops $index 2]
  }
  lappend members [lindex $tails $chain]
  foreach inst $members {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set scan_out [$inst findITerm QN]
    if { [$scan_out getNet] eq "NULL" } {
      $scan_out connect [odb::dbNet_create $block "scan_chain_${chain}_[incr net_index]"]
    }
    set previous [$scan_out getNet]
  }

  lassign [output_join "scan_out\[$chain\]"] join dead
  if { [string match "*dbBTerm*" $join] } {
    add_port_buffer $join $previous $chain
  } else {
    $join disconnect
    $join connect $previous
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      lappend loose [$iterm getNet]
    }
    odb::dbInst_destroy $inst
  }
  utl::info FLW 851 "Chain $chain: [llength $members] flops, from [[lindex $members 0] getName]\
    to [[lindex $members end] getName]."
}

# Tie cells left driving nothing, and the nets they leave behind
set idle_ties {}
foreach inst [$block getInsts] {
  if { [string match "TIE*" [[$inst getMaster] getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal]
        && ($net eq "NULL" || ([llength [$net getITerms]] == 1 && [$net getBTerms] eq {})) } {
        lappend idle_ties $inst
        lappend loose $net
      }
    }
  }
}
foreach inst $idle_ties {
  odb::dbInst_destroy $inst
}

# Loose nets go in order of their ids. Sorted as handles they went in order of memory address,
# which changes from run to run, and so did the ids that repair_design hands out next.
set loose_nets [dict create]
foreach net $loose {
  if { $net ne "NULL" } {
    dict set loose_nets [$net getId] $net
  }
}
foreach id [lsort -integer [dict keys $loose_nets]] {
  set net [dict get $loose_nets $id]
  if { [$net getITerms] eq {} && [$net getBTerms] eq {} } {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 852 "Stitched [expr {$count + 2 * $chains}] flops into $chains chains, removed [llength $idle_ties] tie cells."
