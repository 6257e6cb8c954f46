# Scan chains regrouped by clock leaf

set block [ord::get_db_block]
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 16}]

# Find the scan input that a net drives, directly or through buffers
proc next_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output_net [[$inst getFirstOutput] getNet]
      if {$output_net ne "NULL"} {
        set found [next_scan_input $output_net [expr {$depth - 1}]]
        if {$found ne "NULL"} {
          lappend ::scan_path_buffers $inst
          return $found
        }
      }
    }
  }
  return "NULL"
}

# A level can ask for each chain to start and end on a clock leaf whose flops arrive within a
# window of the mean, because the scan ports' registers count their budgets from the mean
set end_window_ps ""
if {[info exists ::env(SCAN_END_WINDOW_PS)]} {
  set end_window_ps $::env(SCAN_END_WINDOW_PS)
  source [file join [file dirname [info script]] .. port_registers.tcl]
  estimate_parasitics -placement
  set end_mean_ps [mean_register_arrival]
}

set links 0
set ::scan_path_buffers {}
set leaf_changes_before 0
set leaf_changes_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$out_buffer eq "NULL"} {
    error "scan restitch: no output buffer on chain $chain"
  }

  # Trace the chain as stitched
  set members {}
  set net $in_net
  while {1} {
    set si [next_scan_input $net 4]
    if {$si eq "NULL"} {
      break
    }
    set inst [$si getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $members] > 20000} {
      error "scan restitch: chain $chain does not end"
    }
  }
  set tail_net [[$out_buffer findITerm A] getNet]
  if {[llength $members] == 0 || $tail_net ne [[[lindex $members end] findITerm QN] getNet]} {
    error "scan restitch: chain $chain traced to [llength $members] flops and does not reach its output"
  }

  # Keep the chain's order, but take each clock leaf's flops together where the leaf first appears
  array unset leaf_members
  set leaves {}
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![info exists leaf_members($leaf)]} {
      lappend leaves $leaf
    }
    lappend leaf_members($leaf) $inst
  }
  set ordered {}
  foreach leaf $leaves {
    lappend ordered {*}$leaf_members($leaf)
  }

  # Move the leaf nearest the mean to either end whose leaf arrives outside the window
  set on_core_clock 0
  if {$end_window_ps ne ""} {
    set clocks [get_property [get_pins "[[lindex $members 0] getName]/CLK"] clocks]
    set on_core_clock [expr {[llength $clocks] > 0 && [get_name [lindex $clocks 0]] eq "clk"}]
  }
  if {$on_core_clock && [llength $leaves] > 2} {
    array unset leaf_offset
    foreach leaf $leaves {
      set total 0.0
      foreach inst $leaf_members($leaf) {
        set total [expr {$total + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
      }
      set leaf_offset($leaf) [expr {$total / [llength $leaf_members($leaf)] - $end_mean_ps}]
    }
    foreach end {end 0} {
      set leaf [lindex $leaves $end]
      if {abs($leaf_offset($leaf)) <= $end_window_ps} {
        continue
      }
      set best ""
      foreach candidate [lrange $leaves 1 end-1] {
        if {$best eq "" || abs($leaf_offset($candidate)) < abs($leaf_offset($best))} {
          set best $candidate
        }
      }
      set leaves [lsearch -all -inline -exact -not $leaves $best]
      set leaves [linsert $leaves $end $best]
      puts [format "scan restitch: chain %d %s leaf %s at %+.1f ps, replaced by %s at %+.1f ps" $chain \
        [expr {$end eq "end" ? "last" : "first"}] $leaf $leaf_offset($leaf) \
        $best $leaf_offset($best)]
    }
    set ordered {}
    foreach leaf $leaves {
      lappend ordered {*}$leaf_members($leaf)
    }
  }

  # Keep a synchronizer's first stage off the end of the chain
  if {[llength $ordered] > 1 && [regexp {stage1} [[lindex $ordered end] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-2] end [lindex $ordered end] [lindex $ordered end-1]]
  }

  # Count the links that change leaf, before and after
  for {set index 1} {$index < [llength $members]} {incr index} {
    set before [[[lindex $members [expr {$index - 1}]] findITerm CLK] getNet]
    if {$before ne [[[lindex $members $index] findITerm CLK] getNet]} {
      incr leaf_changes_before
    }
    set after [[[lindex $ordered [expr {$index - 1}]] findITerm CLK] getNet]
    if {$after ne [[[lindex $ordered $index] findITerm CLK] getNet]} {
      incr leaf_changes_after
    }
  }

  # Stitch again from the net that fed the chain's head, behind the port buffer, to the output
  # buffer
  set previous_net [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    incr links
  }
  # Free the output buffer from its keep mark for the move, and keep it again
  set buffer_input [$out_buffer findITerm A]
  set kept [$out_buffer isDoNotTouch]
  $out_buffer setDoNotTouch 0
  $buffer_input disconnect
  $buffer_input connect $previous_net
  $out_buffer setDoNotTouch $kept
  puts "scan restitch: chain $chain, [llength $ordered] flops on [llength $leaves] clock leaves"
}

# Remove the buffers of the old links that are left without a load
set removed 0
foreach inst $::scan_path_buffers {
  set net [[$inst getFirstOutput] getNet]
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan restitch: $links links, leaf changes $leaf_changes_before before and $leaf_changes_after after, [llength $::scan_path_buffers] buffers on old links, $removed left idle and removed"
