# ----------------------------------------------------------------------------
# timeout_apply.tcl    Time-out change list applied to release 2.0
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

set start_odb $::env(ECO_START)
set changes   $::env(ECO_CHANGES)
set out_dir   $build_dir/timeout_apply
file mkdir $out_dir

read_libraries
read_db $start_odb
set ::clock_tree_built 1
read_constraints [file rootname $start_odb].sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  global block
  set net [$block findNet [odb_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 100 "no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  global block
  set inst [$block findInst [odb_name $inst_name]]
  if {$inst eq "NULL"} {
    utl::error FLW 101 "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 102 "no pin $pin on $inst_name"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

# Every start cell is locked, so that no legalization moves one. The metal
# fill and the fill cells are drawn again once the new cells stand.
set start_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    $inst setPlacementStatus LOCKED
    incr start_cells
  }
}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

set touched [dict create]
set counts  [dict create net 0 cell 0 connect 0 rewire 0]
set channel [open $changes]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  set kind [lindex $fields 0]
  switch -- $kind {
    net {
      odb::dbNet_create $block [odb_name [lindex $fields 1]]
    }
    cell {
      lassign $fields -> name master_name x y orient
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 103 "no master $master_name"
      }
      set inst [odb::dbInst_create $block $master [odb_name $name]]
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus LOCKED
    }
    connect {
      lassign $fields -> name pin net_name
      set net [find_net $net_name]
      [find_iterm $name $pin] connect $net
      dict set touched $net_name $net
    }
    rewire {
      lassign $fields -> name pin old_name new_name
      set iterm [find_iterm $name $pin]
      set old [$iterm getNet]
      if {$old eq "NULL" || [$old getName] ne [odb_name $old_name]} {
        utl::error FLW 104 "$name/$pin is not on $old_name"
      }
      $iterm disconnect
      set net [find_net $new_name]
      $iterm connect $net
      dict set touched $old_name $old
      dict set touched $new_name $net
    }
    default {
      utl::error FLW 105 "unknown change: $line"
    }
  }
  dict incr counts $kind
}
close $channel
utl::info FLW 106 "changes applied: [dict get $counts net] nets, [dict get $counts cell] cells,\
  [dict get $counts connect] connections, [dict get $counts rewire] rewired pins"

check_placement -verbose

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The groups take what the time-out's cells leave under the utilization
# limit, less a reserve for the hold buffers and diodes of later stages:
# 800 um2, some eighty buffers of drive 1 or 2, ten times the hold
# buffers that the first build of this ECO needed
set spare_reserve 800.0
source $root_dir/eco/spares.tcl
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    dict set touched [$net getName] $net
  }
}
foreach net $spare_clock_nets {
  dict set touched [$net getName] $net
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set rerouted 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 107 "$rerouted nets routed again"

filler_placement $fill_cells
global_connect
global_route -end_incremental
detailed_route_with_antenna_rounds $out_dir

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chain file of the scan shift simulation, traced again from scan_in
# through each SCD pin and any buffer ahead of it
proc next_scan_pin {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# chain clock position instance, position 0 next to scan_in"
for {set index 0} {$index < 9} {incr index} {
  set clock [expr {$index < 8 ? "clk" : "pclk"}]
  set iterm [next_scan_pin [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set position 0
  while {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    puts $chain_file "$index $clock $position [string map {\\ {}} [$inst getName]]"
    incr position
    set iterm [next_scan_pin [[$inst findITerm Q] getNet]]
  }
  utl::info FLW 108 "scan chain $index on $clock: $position flops"
}
close $chain_file

report_design_area
write_stage timeout_apply
