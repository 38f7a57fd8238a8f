# Libraries of the corner, the routed database and its parasitics

set corner $::env(IZOLA_VIEWS_CORNER)
set process [dict get {ss_100c SS ff_0c FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The releases that the platform reads. SIMPLE RVT FF also ships a newer one, which a glob would add.
dict for {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {L R SL} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib*]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $lib_dir/$sram.lib
}

read_db $::env(IZOLA_VIEWS_DB)
read_spef $::env(IZOLA_VIEWS_SPEF)
