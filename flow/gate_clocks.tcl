# Late clock gates sized up

# The tree builder hangs each clock gate on a leaf, and the gated branch behind it (an ICGx1 and
# up to two levels of buffers) takes about 140 ps more, so in the 1 GHz grade the flops of the
# elimination rows came out up to 324 ps late at SS against the plan's 300 ps aim. An ICGx1 drives the first buffer of
# its branch with a 90 ps slew. Each gate whose flops come out later than the aim is sized up,
# ICGx3 and then ICGx5, which speeds its own output and the buffer after it. Taking the first
# buffer out of the branch as well (run g5) brought the rows to 291 ps but cost 43 ps of setup
# on the paths into them. Hanging the gates on earlier nets of the free tree instead (run g3)
# loaded a few leaves with up to 17 gates each, which moved the whole tree later.
set block [ord::get_db_block]
set db [ord::get_db]
set gate_aim_ps 280.0
set gate_sizes {ICGx1_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# Latest late arrival at the flops behind a gate, through its buffers
proc gated_latest {gate} {
  set latest 0.0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$load getFirstOutput] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set latest [expr {max($latest, [get_property [get_pins "[$load getName]/CLK"] arrival_max_rise])}]
      }
    }
  }
  return $latest
}

estimate_parasitics -placement
set gates {}
set latest_before 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set latest [gated_latest $inst]
  set latest_before [expr {max($latest_before, $latest)}]
  if {$latest > $gate_aim_ps} {
    lappend gates $inst
  }
}
puts [format "gate clocks: %d clock gates with flops later than %.0f ps, the latest at %.1f ps" \
  [llength $gates] $gate_aim_ps $latest_before]
set sized 0
for {set step 1} {$step < [llength $gate_sizes] && [llength $gates] > 0} {incr step} {
  set gate_master [$db findMaster [lindex $gate_sizes $step]]
  set still {}
  foreach gate $gates {
    $gate swapMaster $gate_master
    incr sized
  }
  estimate_parasitics -placement
  foreach gate $gates {
    if {[gated_latest $gate] > $gate_aim_ps} {
      lappend still $gate
    }
  }
  puts [format "gate clocks: %d gates sized to %s, %d still over the aim" [llength $gates] \
    [lindex $gate_sizes $step] [llength $still]]
  set gates $still
}
set latest_after 0.0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set latest_after [expr {max($latest_after, [gated_latest $inst])}]
  }
}
puts [format "gate clocks: %d sizings; latest gated flop at %.1f ps, was %.1f" $sized $latest_after $latest_before]
