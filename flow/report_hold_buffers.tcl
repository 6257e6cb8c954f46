# Hold buffers by launch and capture group

# Load the routed design with one corner's views alone and sign-off's functional constraints
set corner $::env(FLOW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
unset -nocomplain ::env(BODKIN_SCAN_EN_FREE)
read_sdc $::env(BODKIN_SDC)
read_spef $::env(FLOW_SPEF)
puts "Loaded $::env(FLOW_DB) at the $corner corner"

# Name the group of a pin's cell: a macro by its master, a register by its module path with bank
# and row indices dropped, and whether its clock comes through a clock gate
proc cell_group {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    return "macro [$master getName]"
  }
  set path [split [$inst getName] .]
  set module [regsub -all {\\?\[[0-9]+\\?\]} [join [lrange $path 0 [expr {min(2, [llength $path] - 2)}]] .] {[*]}]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return "$module (no clock)"
  }
  set clock_net [[$clock getNet] getName]
  if {[regexp {^clknet_leaf_|^clknet_[0-9]+_[0-9]+_} $clock_net] || $clock_net in {clk reg_clk}} {
    return "$module, free clock"
  }
  return "$module, gated clock"
}

proc pin_group {pin} {
  if {[get_property $pin is_port]} {
    return "port [get_full_name $pin]"
  }
  return [cell_group [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
}

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Clock arrival at a register's clock pin, or at a macro's clock pin
proc clock_arrival {inst} {
  foreach name {CLK clk wclk rclk} {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {[llength $pin] == 1} {
      return [get_property $pin arrival_min_rise]
    }
  }
  return ""
}

# Follow each chain of hold buffers to the timing endpoint that it pads, and group the endpoints
# by the cells of their worst hold path
set block [ord::get_db_block]
set buffers 0
set chains 0
array set endpoint_buffers {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr buffers
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [is_hold_buffer $driver]} {
    continue
  }
  incr chains
  set length 1
  set last $inst
  set searching 1
  while {$searching} {
    set searching 0
    foreach iterm [[[$last findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} {
        set last [$iterm getInst]
        incr length
        set searching 1
        break
      }
    }
  }
  set endpoint [lindex [get_fanout -from [get_pins [$last getName]/Y] -endpoints_only] 0]
  if {$endpoint eq ""} {
    set key "(no endpoint)"
  } else {
    set key [get_full_name $endpoint]
  }
  if {![info exists endpoint_buffers($key)]} {
    set endpoint_buffers($key) 0
  }
  incr endpoint_buffers($key) $length
}

# Clock arrival of the cell at one end of a path, early
proc end_clock {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach name {CLK clk wclk rclk} {
    set clock_pin [get_pins -quiet "$cell/$name"]
    if {[llength $clock_pin] == 1} {
      return [get_property $clock_pin arrival_min_rise]
    }
  }
  return ""
}

array set group_buffers {}
array set group_endpoints {}
array set group_skew {}
array set group_skew_count {}
foreach key [array names endpoint_buffers] {
  set group "(no endpoint)"
  set skew ""
  if {$key ne "(no endpoint)"} {
    set end_pin [get_pins -quiet $key]
    if {[llength $end_pin] == 0} {
      set end_pin [get_ports $key]
    }
    set path [lindex [find_timing_paths -to $end_pin -path_delay min] 0]
    if {$path eq ""} {
      set group "(untimed) -> [pin_group $end_pin]"
    } else {
      set start_pin [get_property $path startpoint]
      set group "[pin_group $start_pin] -> [pin_group $end_pin]"
      set launch [end_clock $start_pin]
      set capture [end_clock $end_pin]
      if {$launch ne "" && $capture ne ""} {
        set skew [expr {$capture - $launch}]
      }
    }
  }
  if {![info exists group_buffers($group)]} {
    set group_buffers($group) 0
    set group_endpoints($group) 0
    set group_skew($group) 0.0
    set group_skew_count($group) 0
  }
  incr group_buffers($group) $endpoint_buffers($key)
  incr group_endpoints($group)
  if {$skew ne ""} {
    set group_skew($group) [expr {$group_skew($group) + $skew}]
    incr group_skew_count($group)
  }
}

# List the groups, largest first, with the mean early clock skew from launch to capture
set rows {}
foreach group [array names group_buffers] {
  set skew "-"
  if {$group_skew_count($group) > 0} {
    set skew [format %.1f [expr {$group_skew($group) / $group_skew_count($group)}]]
  }
  lappend rows [list $group_buffers($group) $group_endpoints($group) $skew $group]
}
set report $::env(FLOW_REPORT)
set out [open $report w]
puts $out "Hold buffers by launch and capture group of the worst hold path to the endpoint they pad, $corner corner"
puts $out "hold buffers: $buffers in $chains chains before [array size endpoint_buffers] endpoints"
puts $out [format "%7s %9s %9s  %s" buffers endpoints "skew(ps)" "launch -> capture"]
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts $out [format "%7d %9d %9s  %s" {*}$row]
}
close $out
puts "Wrote $report: $buffers hold buffers in $chains chains"
