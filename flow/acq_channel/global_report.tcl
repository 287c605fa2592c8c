# Global route summary

# Time the global routes and report them
estimate_parasitics -global_routing
set ::channel_stage global
source [file join [file dirname [info script]] stage_report.tcl]
