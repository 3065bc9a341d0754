# ----------------------------------------------------------------------------
# break_gate.tcl    Database copy with one clock gate's test input low
# ----------------------------------------------------------------------------

foreach name {SCAN_ODB SCAN_CHAINS BROKEN_ODB GATED_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "FAIL  break gate  $name is not set"
    exit 1
  }
}
if {![file exists $::env(SCAN_ODB)] || ![file exists $::env(SCAN_CHAINS)]} {
  puts "FAIL  break gate  $::env(SCAN_ODB) or $::env(SCAN_CHAINS) does not exist"
  exit 1
}

# The loc_rx input bank: its enable is the pin, which is low in shift
set gate_name g_ingress\[1\].u_ingress.u_in_gate.u_cell
if {[info exists ::env(GATE)]} {
  set gate_name $::env(GATE)
}

read_db $::env(SCAN_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

# Chain of every chained flop
set channel [open $::env(SCAN_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 4 && ![string match #* $line]} {
    lassign $line chain clock position name
    set chain_of($name) $chain
  }
}
close $channel

set gate NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $gate_name} {
    set gate $inst
  }
}
if {$gate eq "NULL" || [$gate findITerm SCE] eq "NULL"} {
  puts "FAIL  break gate  no clock gate $gate_name in the database"
  exit 1
}

# Flops below the gate, through any buffer or inverter of its net
set chains {}
set flops 0
set nets [list [[$gate findITerm GCLK] getNet]]
while {[llength $nets] > 0} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      set name [string map {\\ {}} [$inst getName]]
      if {![info exists chain_of($name)]} {
        puts "FAIL  break gate  $name is below the gate but in no chain"
        exit 1
      }
      incr flops
      if {[lsearch $chains $chain_of($name)] < 0} {
        lappend chains $chain_of($name)
      }
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {$flops == 0} {
  puts "FAIL  break gate  $gate_name clocks no chained flop"
  exit 1
}

# Test input onto a new tie-low cell
set tie_master [$db findMaster sg13g2_tielo]
set tie [odb::dbInst_create $block $tie_master scan_test_tie]
set low [odb::dbNet_create $block scan_test_low]
[$tie findITerm L_LO] connect $low
[$gate findITerm SCE] disconnect
[$gate findITerm SCE] connect $low
puts "gate [$gate getName]: SCE tied low, $flops flops below it in chains [lsort -integer $chains]"

set channel [open $::env(GATED_CHAINS) w]
puts $channel [lsort -integer $chains]
close $channel

write_db $::env(BROKEN_ODB)
