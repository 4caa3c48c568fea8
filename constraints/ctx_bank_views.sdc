# write_timing_model adds the clock port's driving cell to every arc, so the views are written without it
set ::ctx_scan_enable_free 1
set ::ctx_timing_views 1
source [file join [file dirname [file normalize [info script]]] ctx_bank_func.sdc]
unset ::ctx_scan_enable_free ::ctx_timing_views
