# ----------------------------------------------------------------------------
# break_chains.tcl    Database copy with two chains broken
# ----------------------------------------------------------------------------

foreach name {SCAN_ODB SCAN_CHAINS BROKEN_ODB} {
  if {![info exists ::env($name)]} {
    puts "FAIL  break chains  $name is not set"
    exit 1
  }
}
if {![file exists $::env(SCAN_ODB)] || ![file exists $::env(SCAN_CHAINS)]} {
  puts "FAIL  break chains  $::env(SCAN_ODB) or $::env(SCAN_CHAINS) does not exist"
  exit 1
}
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Record entries by chain
set channel [open $::env(SCAN_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 4 && ![string match #* $line]} {
    lassign $line chain clock position name
    set record($chain,$position) $name
  }
}
close $channel

proc flop_at {chain position} {
  global block record
  if {![info exists record($chain,$position)]} {
    puts "FAIL  break chains  chain $chain has no position $position"
    exit 1
  }
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $record($chain,$position)} {
      return $inst
    }
  }
  puts "FAIL  break chains  $record($chain,$position) is not in the database"
  exit 1
}

# Chain 3 skips a flop in its middle, so it is one flop short
set middle [expr {[llength [array names record 3,*]] / 2}]
set skipped [flop_at 3 $middle]
set next    [flop_at 3 [expr {$middle + 1}]]
set input   [[$skipped findITerm SCD] getNet]
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $input
puts "chain 3: [$next getName] now takes the chain input of [$skipped getName]"

# Chain 5 is cut ahead of its third flop
set cut [flop_at 5 2]
[$cut findITerm SCD] disconnect
puts "chain 5: [$cut getName] has no chain input"

write_db $::env(BROKEN_ODB)
