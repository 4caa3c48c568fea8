# scan_en is left free, so that the flow times and repairs the shift paths in the same session
set ::ctx_scan_enable_free 1
source [file join [file dirname [file normalize [info script]]] ctx_cache_func.sdc]
unset ::ctx_scan_enable_free
