# Netlists, abstract and parasitics of the routed database

read_db $::env(IZOLA_VIEWS_DB)
set out $::env(IZOLA_VIEWS_OUT)
set design $::env(IZOLA_VIEWS_DESIGN)

# Netlists
#
# Fill, tap and decap cells have no signal pins and no timing view. They are left out of the
# plain netlist and kept in the one with supplies, which LVS reads.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v

# Abstract
#
# Every occupied layer is blocked over the whole outline. M1 to M7 leave the chip no usable
# tracks over the logic band and the macros, M8 and M9 carry the mesh, and an obstruction of
# each wire would invite the chip router into gaps that nothing in the block keeps clear.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Parasitics
#
# The platform's rules hold one RC model and no corners, so one extraction is filed under
# both corner names, unscaled.
set corners $::env(IZOLA_VIEWS_CORNERS)
define_process_corner -ext_model_index 0 [lindex $corners 0]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/${design}_[lindex $corners 0].spef
foreach corner [lrange $corners 1 end] {
  file copy -force $out/${design}_[lindex $corners 0].spef $out/${design}_$corner.spef
}
