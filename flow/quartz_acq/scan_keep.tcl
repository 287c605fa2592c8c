# Kept cells marked again on the filled database

# The filled database was read from the spliced DEF, so the dont_touch
# settings of release 1.0's cells are set once more before the final report
# and the hand-off read it.
source [file join [file dirname [file normalize [info script]]] keep_cells.tcl]
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set count [mark_kept_cells [ord::get_db_block] $::env(SCAN_KEEP)]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "scan: kept $count cells dont_touch in 6_1_fill.odb"
