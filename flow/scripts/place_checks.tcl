# Supply pins of the cells that placement added, and the density report
#
# repair_design and buffer_ports leave their buffers' VDD and VSS unconnected, and ORFS
# joins them only in its final report, so they are joined here after detailed placement.

global_connect

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  utl::error FLW 860 "$unconnected supply pins are unconnected after placement."
}

# Unrelated logic out of the kept-out channels
#
# A channel between facing macros is kept for the cells on their pins. In run 7 the legalizer
# filled the bucket channel's free sites with logic from the crowded band beside it, so that
# logic is moved out here. Every other cell is fixed while the channels are blocked, so only
# those cells move.
source [file join [file dirname [info script]] region_boxes.tcl]

proc serves_macro { inst depth } {
  set frontier [list $inst]
  set seen [dict create [$inst getName] 1]
  for { set level 0 } { $level < $depth } { incr level } {
    set following {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        foreach other [$net getITerms] {
          set master [[$other getInst] getMaster]
          if { [$master getType] eq "BLOCK" } {
            return 1
          }
          if { [regexp {^(BUF|INV|HB)} [$master getName]]
            && ![dict exists $seen [[$other getInst] getName]] } {
            dict set seen [[$other getInst] getName] 1
            lappend following [$other getInst]
          }
        }
      }
    }
    set frontier $following
  }
  return 0
}

set block [ord::get_db_block]
set offenders {}
set channels {}
dict for {name region} [izola_regions] {
  lassign $region x0 y0 x1 y1 budget
  if { $budget ne "0" } {
    continue
  }
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || ![$inst isPlaced] || [$inst isFixed]
      || [regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && ![serves_macro $inst 4] } {
      lappend offenders $inst
      incr found
    }
  }
  if { $found > 0 } {
    lappend channels [list $x0 $y0 $x1 $y1]
    utl::info FLW 861 "$name: $found cells of unrelated logic to move out."
  }
}
if { $offenders ne {} } {
  set moving [dict create]
  foreach inst $offenders {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]] } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set blockages [lmap box $channels { odb::dbBlockage_create $block {*}$box }]
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

source [file join [file dirname [info script]] region_density.tcl]
