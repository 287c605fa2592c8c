# Partition pins as released

# Put every signal pin where the released partition has it, with its layer
# and size, read from the released partition's placed DEF in
# RELEASED_CHANNEL_DEF. The grade's partition then keeps the released pins,
# and the top, whose ADC pins stand below them, keeps release 1.0's LEF. The
# flow places no pin itself once this script has run.
set block [ord::get_db_block]
set def_file $::env(RELEASED_CHANNEL_DEF)
if {![file readable $def_file]} {
  error "no released partition DEF at $def_file"
}
set stream [open $def_file]
set text [read $stream]
close $stream

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu]} {
  error "no distance units in $def_file"
}
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
  error "no PINS section in $def_file"
}

# Read each signal pin's layer, box and place
set pins [dict create]
foreach {- name entry} [regexp -all -inline {\n\s+- (\S+) \+ NET ([^;]*);} [string range $text $start $end]] {
  if {![string match "*USE SIGNAL*" $entry]} {
    continue
  }
  if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]} {
    error "pin $name has no layer box in $def_file"
  }
  if {![regexp {PLACED \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient] || $orient ne "N"} {
    error "pin $name is not placed facing north in $def_file"
  }
  dict set pins $name [list $layer \
    [expr {($x + ($x1 + $x2) / 2.0) / $def_dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $def_dbu}] \
    [expr {abs($x2 - $x1) / double($def_dbu)}] [expr {abs($y2 - $y1) / double($def_dbu)}]]
}

# Place them, and fail on a port that the released partition does not have
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    error "port $name has no released pin in $def_file"
  }
  lassign [dict get $pins $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
if {$placed != [dict size $pins]} {
  error "placed $placed pins, the released partition has [dict size $pins]"
}
puts "released_pins: $placed pins placed as in $def_file"
