# the bank SRAMs, seen only when the hierarchy is read flat, have a typical view only
foreach macro {fakeram7_64x28 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
