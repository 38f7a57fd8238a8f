# Write-data gates beside their macro pins
#
# Each macro's write data is held at zero between writes by one gate per bit. The global
# placer keeps the trie channels empty, so in run 7 those gates sat at the channels' mouths,
# up to 84 um from their pins, and an x1 gate drove that wire through wire buffers. Every
# gate that drives one write-data pin alone is moved beside its pin here, and the legalizer
# takes it to the nearest free site in the channel. The long wire is then on the ungated
# write data, which repair buffers as one tree for all the macros.

set block [ord::get_db_block]

proc in_hard_blockage { x y } {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && $x >= [$box xMin] && $x < [$box xMax]
      && $y >= [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}

set moved 0
set kept 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] ne "BLOCK" } {
    continue
  }
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if { ![string match "wd_in*" [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL" } {
      continue
    }
    set net [$pin getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $driver eq "" || $loads != 1 || [$net getBTerms] ne {}
      || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE" } {
      incr kept
      continue
    }
    set pin_box [$pin getBBox]
    set width [[$driver getMaster] getWidth]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if { [$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] } {
      set x [expr {[$macro_box xMin] - $width}]
    } else {
      set x [$macro_box xMax]
    }
    if { [in_hard_blockage $x $y] } {
      incr kept
      continue
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 857 "$moved write-data gates moved beside their macro pins, $kept left where placed."
