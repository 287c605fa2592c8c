# Edit list of the link-up register's reset

# The second flop of each channel's link-up register leaves the link's own
# clear for a leaf of its channel control reset tree. Run on the routed
# start database. LINK_EDITS_OUT, where set, receives the list that the
# query finds. The list in LINK_EDITS (the one just written, or another) is
# then checked against the database, and every fault stops the script.
read_db $::env(LINK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels {0 1 2 3}

# Read the library's fanout limit
set input [open $::env(LINK_LIBERTY)]
set text [read $input]
close $input
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
  error "link edits: no default_max_fanout in $::env(LINK_LIBERTY)"
}
set fanout_limit [expr {int($limit)}]
puts "link edits: fanout limit $fanout_limit, from [file tail $::env(LINK_LIBERTY)]"

# Find the registers of every channel by their netlist names. A tie cell
# of a register takes the register's name with a number after it.
proc plain {name} {
  string map {\\[ [ \\] ]} $name
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm RESET_B] ne "NULL" && [regexp {^g_channel\[(\d)\]\.(u_link\.stage1|u_link\.stage2|u_control_reset\.stage2)\$} \
      [plain [$inst getName]] -> channel role]} {
    if {[dict exists $registers $channel,$role]} {
      error "link edits: two registers of $role in channel $channel"
    }
    dict set registers $channel,$role $inst
  }
}
foreach channel $channels {
  foreach role {u_link.stage1 u_link.stage2 u_control_reset.stage2} {
    if {![dict exists $registers $channel,$role]} {
      error "link edits: no register g_channel\[$channel\].$role in $::env(LINK_DB)"
    }
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Gather each channel's control reset tree
#
# The tree starts at the Q net of the control reset synchronizer's last
# flop and runs through the scan mode multiplexer's data input, buffers and
# inverter pairs. Only the nets behind the multiplexer carry the control
# reset, which takes scan_rst_n in scan mode. A leaf is such a net, in the
# reset's own polarity, whose every load is a register's reset pin.
set trees [dict create]
foreach channel $channels {
  set root [[[dict get $registers $channel,u_control_reset.stage2] findITerm Q] getNet]
  set queue [list [list $root 0 0]]
  set nets [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted muxed
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    set resets 0
    set others 0
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B"} {
        incr resets
        continue
      }
      incr others
      set next [list $inverted $muxed]
      if {[string match sg13g2_mux2_* $master] && $pin in {A0 A1}} {
        set next [list $inverted 1]
      } elseif {[string match sg13g2_inv_* $master]} {
        set next [list [expr {!$inverted}] $muxed]
      } elseif {![string match sg13g2_buf_* $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] {*}$next]
        }
      }
    }
    set leaf [expr {$muxed && !$inverted && $resets > 0 && $others == 0}]
    dict set nets [$net getName] [list $net [expr {$resets + $others}] $leaf $inverted $muxed]
  }
  dict set trees $channel $nets
  set leaves [llength [lmap {name entry} $nets {expr {[lindex $entry 2] ? $name : [continue]}}]]
  puts "link edits: channel $channel control reset tree [dict size $nets] nets, $leaves leaves"
}

# Distance in um from a pin to the nearest other pin of a net
proc distance {iterm net} {
  global dbu
  lassign [pin_center $iterm] x y
  set best ""
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    lassign [pin_center $other] ox oy
    set length [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

# Write the list: for each channel the nearest leaf with room for one more
# load, else a buffer on the nearest net of the tree with room
if {[info exists ::env(LINK_EDITS_OUT)] && $::env(LINK_EDITS_OUT) ne ""} {
  set output [open $::env(LINK_EDITS_OUT) w]
  puts $output "# Link-up register: each channel's second flop leaves the link's clear for its control reset tree"
  foreach channel $channels {
    set flop [dict get $registers $channel,u_link.stage2]
    set reset [$flop findITerm RESET_B]
    set clear [$reset getNet]
    set best ""
    set best_any ""
    dict for {name entry} [dict get $trees $channel] {
      lassign $entry net count leaf inverted muxed
      if {!$muxed || $inverted || $count + 1 > $fanout_limit} {
        continue
      }
      set length [distance $reset $net]
      if {$leaf && ($best eq "" || $length < [lindex $best 1])} {
        set best [list $name $length $count]
      }
      if {$best_any eq "" || $length < [lindex $best_any 1]} {
        set best_any [list $name $length $count]
      }
    }
    set cell [plain [$flop getName]]
    if {$best ne ""} {
      lassign $best name length count
      puts $output [format "# channel %d: from the clear %s (%d pins) to the leaf %s, %d loads, %.1f um away" \
        $channel [plain [$clear getName]] [llength [$clear getITerms]] [plain $name] $count $length]
      puts $output "rewire $cell RESET_B [plain $name]"
      puts [format "link edits: channel %d leaf %s, %d loads, %.1f um from %s/RESET_B" \
        $channel [plain $name] $count $length $cell]
    } elseif {$best_any ne ""} {
      lassign $best_any name length count
      set buffer link_reset_buffer_$channel
      set buffered link_reset_net_$channel
      puts $output [format "# channel %d: no leaf of the control reset tree has room for another load under the\
        limit of %d, so a buffer on %s, %d loads, %.1f um away, drives the register alone" \
        $channel $fanout_limit [plain $name] $count $length]
      puts $output "net $buffered"
      puts $output "add $buffer sg13g2_buf_1"
      puts $output "connect $buffer A [plain $name]"
      puts $output "connect $buffer X $buffered"
      puts $output "rewire $cell RESET_B $buffered"
      puts "link edits: channel $channel no leaf with room, a buffer on [plain $name], $count loads"
    } else {
      error "link edits: no net of channel $channel's control reset tree has room for another load"
    }
  }
  close $output
  puts "link edits: wrote $::env(LINK_EDITS_OUT)"
}

# Check the list against the database
proc fault {message} {
  puts "link edits: FAIL $message"
  exit 1
}
proc find_net {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}
set new_nets [dict create]
set buffers [dict create]
set inputs [dict create]
set moved [dict create]
set input [open $::env(LINK_EDITS)]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      dict set new_nets [lindex $words 1] ""
    }
    add {
      if {![string match sg13g2_buf_* [lindex $words 2]]} {
        fault "'$line' adds no buffer"
      }
      dict set buffers [lindex $words 1] ""
    }
    connect {
      lassign $words - cell pin net
      if {![dict exists $buffers $cell]} {
        fault "'$line' joins a cell that the list does not add"
      }
      if {$pin eq "A"} {
        dict set inputs $cell $net
      } elseif {$pin eq "X" && [dict exists $new_nets $net]} {
        dict set new_nets $net $cell
      } else {
        fault "'$line' is no buffer input and no new net"
      }
    }
    rewire {
      lassign $words - cell pin net
      if {![regexp {^g_channel\[(\d)\]\.u_link\.stage2\$} $cell -> channel] || $channel ni $channels || $pin ne "RESET_B"} {
        fault "'$line' moves another pin than the reset of a link-up register's second flop"
      }
      if {[dict exists $moved $channel]} {
        fault "two edits for channel $channel"
      }
      dict set moved $channel [list $cell $net]
    }
    default {
      fault "'$line' is no edit of this ECO"
    }
  }
}
close $input

foreach channel $channels {
  if {![dict exists $moved $channel]} {
    fault "no edit for channel $channel"
  }
  lassign [dict get $moved $channel] cell net_name
  set flop [dict get $registers $channel,u_link.stage2]
  if {[plain [$flop getName]] ne $cell} {
    fault "$cell is not channel $channel's link-up register"
  }

  # The start must still clear both flops from the link
  set clear [[$flop findITerm RESET_B] getNet]
  set first [[[dict get $registers $channel,u_link.stage1] findITerm RESET_B] getNet]
  if {$clear ne $first} {
    fault "$cell/RESET_B is on [plain [$clear getName]], not on the link's clear of its first flop: the start is mended already"
  }

  # The new net is a leaf of the channel's tree with room, or a new net
  # that a new buffer on the tree drives
  set tree [dict get $trees $channel]
  set added 1
  if {[dict exists $new_nets $net_name]} {
    set buffer [dict get $new_nets $net_name]
    if {$buffer eq "" || ![dict exists $inputs $buffer]} {
      fault "$net_name has no buffer of the list that drives it from the tree"
    }
    set net_name [dict get $inputs $buffer]
    set leaf_needed 0
  } else {
    set leaf_needed 1
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    fault "no net $net_name in the database"
  }
  if {![dict exists $tree [$net getName]]} {
    fault "$net_name is not on channel $channel's control reset tree"
  }
  lassign [dict get $tree [$net getName]] - count leaf inverted muxed
  if {!$muxed} {
    fault "$net_name is on channel $channel's control reset tree ahead of the scan mode multiplexer"
  }
  if {$inverted} {
    fault "$net_name carries channel $channel's control reset inverted"
  }
  if {$leaf_needed && !$leaf} {
    fault "$net_name is on channel $channel's control reset tree but not a leaf"
  }
  if {$count + $added > $fanout_limit} {
    fault "$net_name has $count loads, and one more is over the fanout limit of $fanout_limit"
  }
  foreach iterm [loads $net] {
    if {![regexp "^g_channel\\\[$channel\\\]\\." [plain [[$iterm getInst] getName]]]} {
      fault "$net_name also reaches [plain [[$iterm getInst] getName]], outside channel $channel"
    }
  }
  puts [format "link edits: channel %d checked, %s from %s to %s (%d loads, %d after)" $channel $cell \
    [plain [$clear getName]] $net_name $count [expr {$count + $added}]]
}
puts "link edits: PASS $::env(LINK_EDITS) moves each channel's second flop onto its control reset tree"
