set_thread_count 8

# SLOW CORNER LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# DATABASE AND CONSTRAINTS
proc load_stage { odb } {
  read_db $odb
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}
