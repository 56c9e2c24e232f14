# TT CORNER
# flow/corners.tcl reads SS and FF. A session that names typ among its corners reads the
# TT views here, after corners.tcl: the shift ECO, whose port budgets then count from the
# clock pin that sign-off picks with its three corners, and the TT timing view.
if {"typ" ni $corner_names} { error "typical.tcl: typ is not among the corners $corner_names" }
dict for {group date} $lib_dates {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner typ [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib*]
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64} { read_liberty -corner typ $lib_dir/$macro.lib }
