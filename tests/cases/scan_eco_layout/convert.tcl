# Layout of the small case from DEF to database or back

if {[file extension $::env(CASE_IN)] eq ".def"} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF)] {
    read_lef $lef
  }
  read_def $::env(CASE_IN)
} else {
  read_db $::env(CASE_IN)
}
if {[file extension $::env(CASE_OUT)] eq ".def"} {
  write_def $::env(CASE_OUT)
} else {
  write_db $::env(CASE_OUT)
}
puts "convert: wrote $::env(CASE_OUT)"
