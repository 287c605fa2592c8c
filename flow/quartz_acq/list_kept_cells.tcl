# List the dont_touch cells of a database

source [file join [file dirname [file normalize [info script]]] keep_cells.tcl]
read_db $::env(KEEP_DB)
puts "kept cells: [write_kept_cells [ord::get_db_block] $::env(KEEP_LIST)] dont_touch cells of $::env(KEEP_DB)"
