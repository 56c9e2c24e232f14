# TT CORNER
# flow/corners.tcl reads SS and FF. The TT timing view names typ as its one corner and
# reads the TT views here, after corners.tcl.
if {"typ" ni $corner_names} { error "typical.tcl: typ is not among the corners $corner_names" }
dict for {group date} $lib_dates {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner typ [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib*]
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64} { read_liberty -corner typ $lib_dir/$macro.lib }
