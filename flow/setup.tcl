# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
file mkdir $build/reports
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach file [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                    OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

proc read_physical_views {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Parasitic estimates of the platform, then the clock on M5, which the trunk uses
proc set_estimate_rc {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
  read_sdc $::env(FLOW_SDC)
  set_estimate_rc
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}
