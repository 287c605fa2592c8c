# Global route summary

estimate_parasitics -global_routing
set ::top_stage global
source [file join [file dirname [info script]] stage_report.tcl]
