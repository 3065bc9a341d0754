# ----------------------------------------------------------------------------
# enable_slack.tcl    Setup slack of the clock-gating enable cones
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] signoff_session.tcl]

# Corner libraries, sign-off's corner names and capacitance factors
source [file join $root_dir eco corners.tcl]

# Case analysis on test_mode and scan_en, as in sign-off
set ::test_controls_free 0

set corner    slow
set odb_file  $build_dir/eco2/$design.odb
set spef_file $root_dir/build/signoff/${design}_eco2/parasitics/$signoff_corner($corner).spef
set report    $root_dir/build/signoff/${design}_eco2/report.json
set out_file  $root_dir/build/enable_slack/eco2.txt
foreach {name variable} {odb_file ENABLE_ODB spef_file ENABLE_SPEF report ENABLE_REPORT out_file ENABLE_OUT} {
  if {[info exists ::env($variable)]} {
    set $name [file normalize $::env($variable)]
  }
}

# Within this much of the design's worst slack, a bank stays ungated or
# takes a registered enable
set near_worst 0.5

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL  enable slack  $message"
  exit 1
}

foreach file [list $odb_file $spef_file $report] {
  if {![file readable $file]} {
    fail "$file does not exist or cannot be read"
  }
}
set divider [spef_divider $spef_file $corner]

# ----------------------------------------------------------------------------
# Session as sign-off builds it
# ----------------------------------------------------------------------------

set_thread_count $threads
time_as_signoff $corner $odb_file $spef_file $divider $sdc_file

# The worst setup slack must be sign-off's own, or the cone slacks below
# come from another session than sign-off's
set worst_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set channel [open $report]
set text [read $channel]
close $channel
set key setup_slack_func_$signoff_corner($corner)_ns
if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $text -> signoff_slack]} {
  fail "$report holds no $key"
}
if {abs($worst_slack - $signoff_slack) > 0.0005} {
  fail [format "worst setup slack %+.6f ns is not sign-off's %+.6f ns" $worst_slack $signoff_slack]
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

set cell_names {}
foreach cell [get_cells *] {
  lappend cell_names [get_full_name $cell]
}

# Register names after flattening, with * for any index. Several banks are
# named after the port of the unit that reads them: the ingress input data
# is u_fifo.u_low/u_high.wdata and u_fifo.wr_bcnt, the crossbar's x_* are
# u_rewriter.in_*, the rewriter's out_* are u_buf.in_*, the APB table
# request is u_lookup.apb_*, the egress output register is dn/loc/byp_tx_*,
# header_due_2 is u_fifo.hdr_valid and apb_pending is u_fifo.hold_credit.
proc cells_named {patterns} {
  global cell_names
  set found {}
  foreach pattern $patterns {
    set expression [string map {. \\. [ \\[ ] \\] ( ( ) ) | |} $pattern]
    set expression "^[string map {* {[0-9]+}} $expression]\$"
    set names [lsearch -all -inline -regexp $cell_names $expression]
    if {$names eq {}} {
      fail "no cell is named $pattern"
    }
    foreach name $names {
      lappend found [get_cells $name]
    }
  }
  return $found
}

proc pins_of {cells pin_name} {
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
    if {$pin eq ""} {
      fail "[get_full_name $cell] has no pin $pin_name"
    }
    lappend pins $pin
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Name, enable, its sources (registers, then pins), the bank's registers
# (or gate cells, timed at GATE), and the valid register whose D input is
# the enable, if any. Each bank is timed over all its instances at once.
set banks {
  {ingress.in_data {rx_valid (D of in_valid)}
   {} {up_rx_valid loc_rx_valid byp_rx_valid}
   {g_ingress[*].u_fifo.u_(low|high).wdata[*]_reg g_ingress[*].u_fifo.wr_bcnt[*]_reg
    g_ingress[*].u_ingress.in_err_reg g_ingress[*].u_ingress.in_keep[*]_reg}
   {g_ingress[*].u_ingress.in_valid_reg}}
  {ingress.crc_state {in_valid}
   {g_ingress[*].u_ingress.in_valid_reg} {}
   {g_ingress[*].u_ingress.crc_state[*]_reg}
   {}}
  {lookup.table_wdata {apb_req | apb_pending}
   {g_ingress[*].u_lookup.apb_req_reg g_ingress[*].u_fifo.hold_credit_reg} {}
   {g_ingress[*].u_lookup.table_wdata[*]_reg}
   {}}
  {fifo.desc_lookup {hdr_valid & desc_fill == n}
   {g_ingress[*].u_fifo.hdr_valid_reg g_ingress[*].u_fifo.desc_fill[*]_reg} {}
   {g_ingress[*].u_fifo.desc_(drop|mask|prio|new_id|hop)[*]_reg}
   {}}
  {fifo.access_side {read_valid | read_token}
   {g_ingress[*].u_fifo.read_valid_reg g_ingress[*].u_fifo.read_token_reg} {}
   {g_ingress[*].u_fifo.access_(sop|eop|err|short|abort)_reg
    g_ingress[*].u_fifo.access_(dest|bcnt|new_id|hop)[*]_reg}
   {g_ingress[*].u_fifo.access_valid_reg}}
  {fifo.cap_side {access_valid}
   {g_ingress[*].u_fifo.access_valid_reg} {}
   {g_ingress[*].u_fifo.cap_(sop|eop|err|short|abort)_reg cap_(dest|bcnt|new_id|hop)[*]_reg}
   {g_ingress[*].u_fifo.cap_valid_reg}}
  {fifo.read_ungated {|chosen}
   {g_egress[*].arb_grant[*]_reg g_egress[*].issued[*]_reg g_egress[*].u_buf.space[*]_reg
    g_ingress[*].u_fifo.(offset|done|head|desc_used)[*]_reg
    g_ingress[*].u_fifo.desc_(filled|drop|closed|abort)[*]_reg
    g_ingress[*].u_fifo.desc_(mask|count)[*]_reg} {}
   {g_ingress[*].u_fifo.read_(sop|eop|err|short)_reg
    g_ingress[*].u_fifo.read_(address|dest|bcnt|new_id|hop)[*]_reg}
   {g_ingress[*].u_fifo.read_(valid|token)_reg}}
  {xbar.x_fields {any (cap_valid & cap_dest)}
   {g_ingress[*].u_fifo.cap_valid_reg cap_dest[*]_reg} {}
   {g_egress[*].u_rewriter.in_(sop|eop|err|short|abort)_reg
    g_egress[*].u_rewriter.in_(bcnt|new_id|hop|data)[*]_reg}
   {g_egress[*].u_rewriter.in_valid_reg}}
  {rewriter.mid {in_valid (D of mid_valid)}
   {g_egress[*].u_rewriter.in_valid_reg} {}
   {g_egress[*].u_rewriter.mid_(sop|eop|err|regenerate|abort)_reg
    g_egress[*].u_rewriter.(mid_bcnt|crc_offset|mid_state|mid_data|mid_aligned)[*]_reg}
   {g_egress[*].u_rewriter.mid_valid_reg}}
  {rewriter.crc_state {mid_valid}
   {g_egress[*].u_rewriter.mid_valid_reg} {}
   {g_egress[*].u_rewriter.crc_state[*]_reg}
   {}}
  {rewriter.out {mid_valid (D of out_valid)}
   {g_egress[*].u_rewriter.mid_valid_reg} {}
   {g_egress[*].u_buf.in_(sop|eop|err)_reg g_egress[*].u_buf.in_(bcnt|data)[*]_reg}
   {g_egress[*].u_buf.in_valid_reg}}
  {egress_buf.tx {send}
   {g_egress[*].u_buf.(credits|fill)[*]_reg g_egress[*].u_buf.in_valid_reg (dn|loc|byp)_tx_valid_reg} {}
   {(dn|loc|byp)_tx_(sop|eop|err)_reg (dn|loc|byp)_tx_(bcnt|data)[*]_reg}
   {(dn|loc|byp)_tx_valid_reg}}
  {egress_buf.slot {slot_write[k] (gated)}
   {g_egress[*].u_buf.(credits|fill)[*]_reg g_egress[*].u_buf.(in_valid|tail)_reg (dn|loc|byp)_tx_valid_reg} {}
   {g_egress[*].u_buf.g_slot[*].u_gate.u_cell g_egress[*].u_buf.g_slot[*].u_gate.u_cell_*}
   {}}
  {stats.count {count_event[n]}
   {g_ingress[*].u_ingress.stat_(rx_packet|drop_packet|drop_flit|err_packet)_reg
    (dn|loc|byp)_tx_(valid|eop)_reg} {}
   {u_stats.count[*]_reg}
   {}}
  {apb.core_request {core_start}
   {u_apb.(armed|execute|table_busy|acknowledge|request_seen)_reg} {}
   {u_apb.(page|byte_offset)[*]_reg g_ingress[*].u_lookup.apb_index[*]_reg
    g_ingress[*].u_lookup.apb_write_reg g_ingress[*].u_lookup.apb_wdata[*]_reg}
   {u_apb.execute_reg}}
  {apb.read_data {register_done | table_finish}
   {u_apb.(execute|table_busy)_reg u_apb.(page|byte_offset)[*]_reg g_ingress[*].u_lookup.apb_index[*]_reg
    g_ingress[*].u_lookup.(table_write|read_done)_reg} {}
   {u_apb.read_data[*]_reg}
   {}}
  {apb.request {start}
   {u_apb.(responded|busy|core_ready|acknowledge_seen)_reg u_apb.settle_count[*]_reg} {psel penable}
   {u_apb.request_address[*]_reg u_apb.request_write_reg}
   {}}
  {apb.apb_data {start | finish}
   {u_apb.(responded|busy|core_ready|acknowledge_seen)_reg u_apb.settle_count[*]_reg} {psel penable}
   {prdata[*]_reg}
   {}}
}

# ----------------------------------------------------------------------------
# Hold-mux select
# ----------------------------------------------------------------------------

# A register bank of one instance that loads on a condition has a hold mux
# in front of every D input, and all of them share the select net behind
# its buffers. That net is found as the combinational cell nearest the D
# inputs that lies in the fan-in of every register of the group.
set stop_cells {sg13g2_sdfrbpq_* sg13g2_slgcp_* RM_IHPSG13_*}
set select_depth 8
set select_tries 20

proc fanin_depths {pin} {
  global stop_cells select_depth
  set depths [dict create]
  set frontier [list $pin]
  for {set depth 1} {$depth <= $select_depth && $frontier ne {}} {incr depth} {
    set next {}
    foreach sink $frontier {
      set net [get_nets -quiet -of_objects $sink]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $depths $name]} {
          continue
        }
        set master [get_property $cell ref_name]
        set stop 0
        foreach pattern $stop_cells {
          if {[string match $pattern $master]} {
            set stop 1
          }
        }
        if {$stop} {
          continue
        }
        dict set depths $name $depth
        lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
      }
    }
    set frontier $next
  }
  return $depths
}

# Group key: the instance, and for descriptor and counter banks the entry
set entry_width [dict create desc_drop 1 desc_mask 3 desc_prio 2 desc_new_id 8 desc_hop 8 count 32 \
  cap_dest 3 cap_bcnt 5 cap_new_id 8 cap_hop 8]

proc group_of {name} {
  global entry_width
  if {[regexp {^(g_(ingress|egress)\[[0-9]+\])\.u_fifo\.(desc_[a-z_]+)\[([0-9]+)\]_reg$} $name -> scope - field index]} {
    return "$scope.desc/[expr {$index / [dict get $entry_width $field]}]"
  }
  if {[regexp {^u_stats\.count\[([0-9]+)\]_reg$} $name -> index]} {
    return "u_stats.count/[expr {$index / 32}]"
  }
  if {[regexp {^(cap_[a-z_]+)\[([0-9]+)\]_reg$} $name -> field index]} {
    return "g_ingress\[[expr {$index / [dict get $entry_width $field]}]\]"
  }
  if {[regexp {^(dn|loc|byp)_tx_} $name -> port]} {
    return "g_egress\[[lsearch {dn loc byp} $port]\]"
  }
  if {[regexp {^(u_apb|prdata|g_ingress\[[0-9]+\]\.u_lookup\.apb_)} $name]} {
    return apb
  }
  if {[regexp {^(g_(ingress|egress)\[[0-9]+\])} $name -> scope]} {
    return $scope
  }
  fail "no bank group for $name"
}

# Two registers of every field of a group are enough to tell the shared
# cells from the field's own logic. Shared data logic (a CRC tree, a shift
# amount) is told from the select later, as no path reaches it from the
# enable's sources.
proc hold_selects {cells} {
  set groups [dict create]
  foreach cell $cells {
    dict lappend groups [group_of [get_full_name $cell]] $cell
  }
  set selects {}
  dict for {group members} $groups {
    set fields [dict create]
    foreach cell $members {
      regsub -all {\[[0-9]+\]} [get_full_name $cell] {} field
      dict lappend fields $field $cell
    }
    set common {}
    set first 1
    dict for {field list} $fields {
      foreach cell [lsort -unique [list [lindex $list 0] [lindex $list end]]] {
        set depths [fanin_depths [get_pins [get_full_name $cell]/D]]
        if {$first} {
          set common $depths
          set first 0
        } else {
          set kept [dict create]
          dict for {name depth} $common {
            if {[dict exists $depths $name]} {
              dict set kept $name [expr {max($depth, [dict get $depths $name])}]
            }
          }
          set common $kept
        }
      }
    }
    set candidates {}
    foreach {name depth} [lsort -integer -stride 2 -index 1 $common] {
      lappend candidates $name
    }
    lappend selects [list $group $candidates $members]
  }
  return $selects
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

# Worst setup path for the given -from/-to/-through arguments, as slack,
# start and end, or none
proc worst_path {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {$ends eq {}} {
    return none
  }
  set end [lindex $ends 0]
  return [list [expr {[$end slack] * 1e9}] \
    [pin_text [get_property $end startpoint]] [pin_text [$end pin]]]
}

proc pin_text {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    return $name
  }
  return "[get_full_name [get_cells -of_objects $pin]]/[get_property $pin lib_pin_name]"
}

proc slack_text {path} {
  if {$path eq "none"} {
    return "no path"
  }
  return [format %+.3f [lindex $path 0]]
}

set rows {}
set details {}
foreach bank $banks {
  lassign $bank name enable source_names source_ports bank_names valid_names
  set source_cells [cells_named $source_names]
  set sources $source_cells
  foreach port $source_ports {
    lappend sources [get_ports $port]
  }
  set bank_cells [cells_named $bank_names]
  if {[string match *slot* $name]} {
    set bank_pins [pins_of $bank_cells GATE]
  } else {
    set bank_pins [pins_of $bank_cells D]
  }

  set from_sources [worst_path -from $sources]
  set to_bank [worst_path -from $sources -to $bank_pins]
  set to_valid none
  if {$valid_names ne {}} {
    set to_valid [worst_path -to [pins_of [cells_named $valid_names] D]]
  }

  # Worst path from the sources through each group's hold-mux select, the
  # nearest shared cell that the sources reach, into that group
  set to_select none
  set select_cell ""
  if {![string match *slot* $name]} {
    foreach select [hold_selects $bank_cells] {
      lassign $select group candidates members
      set member_pins [pins_of $members D]
      foreach cell [lrange $candidates 0 $select_tries] {
        set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
        set path [worst_path -from $sources -through $output -to $member_pins]
        if {$path eq "none"} {
          continue
        }
        if {$to_select eq "none" || [lindex $path 0] < [lindex $to_select 0]} {
          set to_select $path
          set select_cell "$cell ([get_property [get_cells $cell] ref_name], group $group)"
        }
        break
      }
    }
  }

  # The enable's own figure is its path through the hold-mux select, or
  # into the valid register it is taken from; the sources' worst path to
  # the bank, or else to anywhere, stands in where neither exists
  set cone {}
  foreach path [list $to_select $to_valid] {
    if {$path ne "none"} {
      lappend cone [lindex $path 0]
    }
  }
  if {$cone eq {}} {
    foreach path [list $to_bank $from_sources] {
      if {$path ne "none" && $cone eq {}} {
        set cone [list [lindex $path 0]]
      }
    }
  }
  if {$cone eq {}} {
    fail "$name: no timed path from its enable's sources"
  }
  set cone_slack [tcl::mathfunc::min {*}$cone]
  set margin [expr {$cone_slack - $worst_slack}]
  set near [expr {$margin <= $near_worst ? "yes" : "no"}]

  # The sources' worst path anywhere, for a source shared with a near path
  set source_near "-"
  if {$from_sources ne "none"} {
    set source_near [expr {[lindex $from_sources 0] - $worst_slack <= $near_worst ? "yes" : "no"}]
  }

  lappend rows [list $name $enable [slack_text $from_sources] $source_near [slack_text $to_bank] \
    [slack_text $to_select] [slack_text $to_valid] [format %.3f $margin] $near]
  foreach {label path} [list sources $from_sources bank $to_bank select $to_select valid $to_valid] {
    if {$path ne "none"} {
      lappend details [format "%-20s %-8s %+.3f  %s -> %s" $name $label {*}$path]
    }
  }
  if {$select_cell ne ""} {
    lappend details [format "%-20s %-8s %s" $name "select" $select_cell]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set lines {}
lappend lines "database    $odb_file"
lappend lines "parasitics  [file tail $spef_file], corner $corner ($signoff_corner($corner)), func mode, 5% OCV, [file tail $sdc_file]"
lappend lines [format "worst setup slack of the design %+.3f ns (sign-off %+.3f ns); near the worst is within %.1f ns" \
  $worst_slack $signoff_slack $near_worst]
lappend lines ""
set columns "%-20s %-28s %11s %5s %9s %12s %11s %7s %6s"
lappend lines "Slacks in ns. Margin is the enable's own slack (hold select, else valid D, else to bank) over the worst."
lappend lines [format $columns bank enable "from source" near "to bank" "hold select" "to valid D" margin near]
foreach row $rows {
  lappend lines [format $columns {*}$row]
}
lappend lines ""
lappend lines "Worst paths (slack, start -> end)"
lappend lines {*}$details

file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts [format "RESULT  %d banks, worst setup %+.3f ns, %d within %.1f ns of it" \
  [llength $rows] $worst_slack [llength [lsearch -all -index 8 $rows yes]] $near_worst]
exit 0
