# ==============================================================
# post_global_place.tcl
# Scan stitch and port buffers after global placement
# ==============================================================

set hook_dir [file dirname [info script]]
source [file join $hook_dir .. common scan_stitch.tcl]
source [file join $hook_dir .. common port_buffers.tcl]
