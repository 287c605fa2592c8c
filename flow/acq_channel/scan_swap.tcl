# Scan flop swap

# This runs before the power grid, because the swap fails on a database
# that already has one.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Replace each flop by its scan twin under the same name
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable
  incr swapped
}

# Stop if any other flop is left
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(s?df|dl[hl])} $master] && $master ne "sg13g2_sdfrbp_1"} {
    puts "Not swapped: [$inst getName] ($master)"
    incr plain
  }
}
puts "Swapped $swapped flops to sg13g2_sdfrbp_1"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
