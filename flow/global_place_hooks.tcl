# Hooks after global placement

# Place the spare cells ahead of the chains, so that their flops are stitched too
source [file join $::env(FLOW_KIT_DIR) spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
