# Find logic by the function that it computes
#
# A change that reads existing decode logic cannot name its nets, since synthesis names them by
# number. These procedures evaluate the logic in front of a net over a few register outputs, with
# every combination of their values, and compare the truth table with the one wanted. Cell
# functions come from the slow corner's Liberty views.

global eco_cell_functions eco_table_memo eco_support_memo

# Read the cell functions once
proc eco_load_functions {} {
  global eco_cell_functions
  if {[info exists eco_cell_functions]} {
    return
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  array set eco_cell_functions {}
}

# Function of a cell's output as a Tcl expression over the array in(PIN), or "" for a function
# that this reader does not take
proc eco_cell_function {master pin} {
  global eco_cell_functions
  set key $master/$pin
  if {[info exists eco_cell_functions($key)]} {
    return $eco_cell_functions($key)
  }
  set ports [get_lib_pins -quiet */$master/$pin]
  set text ""
  if {[llength $ports] >= 1} {
    set text [[lindex $ports 0] function]
  }
  # Liberty's XOR binds tighter than its AND, unlike Tcl's, so a function with one is not taken
  if {$text eq "" || [string first "^" $text] >= 0} {
    set eco_cell_functions($key) ""
    return ""
  }
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$in(\1)} expression
  set expression [string map {! ~ * & + |} $expression]
  set eco_cell_functions($key) $expression
  return $expression
}

# Nets in the logic in front of a net, up to registers, as a list
proc eco_fanin_nets {net depth_limit} {
  return [dict keys [eco_fanin $net $depth_limit]]
}

# Register outputs and ports that a net depends on, or "" when the logic in front of it reaches
# anything outside the allowed leaves or is deeper than the limit
proc eco_support {net leaves depth} {
  global eco_support_memo
  set name [$net getName]
  if {[lsearch -exact $leaves $name] >= 0} {
    return [list $name]
  }
  if {[info exists eco_support_memo($name)]} {
    return $eco_support_memo($name)
  }
  set result ""
  set driver [eco_driver $net]
  if {$depth > 0 && $driver ne "" && ![[[$driver getInst] getMaster] isSequential]} {
    set result {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set input [$iterm getNet]
      if {$input eq "NULL"} {
        set result ""
        break
      }
      set inner [eco_support $input $leaves [expr {$depth - 1}]]
      if {$inner eq ""} {
        set result ""
        break
      }
      set result [lsort -unique [concat $result $inner]]
    }
  }
  set eco_support_memo($name) $result
  return $result
}

# Truth table of each leaf: row r has leaf i at bit i of r
proc eco_leaf_table {index count} {
  set rows [expr {1 << $count}]
  set period [expr {1 << $index}]
  set table [expr {((1 << $period) - 1) << $period}]
  for {set width [expr {2 * $period}]} {$width < $rows} {set width [expr {2 * $width}]} {
    set table [expr {$table | ($table << $width)}]
  }
  return [expr {$table & ((1 << $rows) - 1)}]
}

# Truth table of a net over the leaves, or "" for logic that the reader does not take
proc eco_table {net leaves} {
  global eco_table_memo
  set name [$net getName]
  set index [lsearch -exact $leaves $name]
  if {$index >= 0} {
    return [eco_leaf_table $index [llength $leaves]]
  }
  if {[info exists eco_table_memo($name)]} {
    return $eco_table_memo($name)
  }
  set result ""
  set driver [eco_driver $net]
  set inst [$driver getInst]
  set expression [eco_cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  if {$expression ne ""} {
    array unset in
    set complete 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set value [eco_table [$iterm getNet] $leaves]
      if {$value eq ""} {
        set complete 0
        break
      }
      set in([[$iterm getMTerm] getName]) $value
    }
    if {$complete} {
      set result [expr "($expression) & ((1 << (1 << [llength $leaves])) - 1)"]
    }
  }
  set eco_table_memo($name) $result
  return $result
}

# The net among the candidates that is 1 for exactly one set of leaf values, given as a list of
# net and value pairs. Every match is listed; more than one of either polarity, or none, stops
# the change, since the choice would then be a guess.
proc eco_find_minterm {what candidates leaf_values depth_limit} {
  set roots [eco_minterm_roots $what $candidates $leaf_values $depth_limit]
  if {[llength $roots] == 0} {
    error "ECO: no net computes $what"
  }
  if {[llength $roots] != 1} {
    error "ECO: [llength $roots] unbuffered nets compute $what: [join [lmap net $roots {$net getName}] {, }]"
  }
  return [lindex $roots 0]
}

# Unbuffered nets among the candidates that compute a minterm, or with complement 1 its inverse
proc eco_minterm_roots {what candidates leaf_values depth_limit {complement 0}} {
  global eco_block eco_table_memo eco_support_memo
  eco_load_functions
  array unset eco_table_memo
  array unset eco_support_memo
  set leaves {}
  set row 0
  foreach {net value} $leaf_values {
    if {$value} {
      set row [expr {$row | (1 << [llength $leaves])}]
    }
    lappend leaves [$net getName]
  }
  set wanted [expr {1 << $row}]
  if {$complement} {
    set wanted [expr {~$wanted & ((1 << (1 << [llength $leaves])) - 1)}]
  }
  set found {}
  foreach name [lsort -unique $candidates] {
    if {[lsearch -exact $leaves $name] >= 0} {
      continue
    }
    set net [$eco_block findNet $name]
    set support [eco_support $net $leaves $depth_limit]
    if {[llength $support] != [llength $leaves]} {
      continue
    }
    set table [eco_table $net $leaves]
    if {$table ne "" && $table == $wanted} {
      lappend found $net
    }
  }
  set names [lmap net $found {$net getName}]
  puts "ECO: $what: [llength $found] nets of [llength [lsort -unique $candidates]] candidates ([join $names {, }])"
  eco_note decode "$what:" {*}$names
  # Buffered copies of one net compute the same; take the one nearest its root
  set roots {}
  foreach net $found {
    set driver [eco_driver $net]
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^BUFx} $master] && [lsearch -exact $found [[[$driver getInst] findITerm A] getNet]] >= 0} {
      continue
    }
    lappend roots $net
  }
  return $roots
}

# Nets whose AND computes a minterm: the one net that computes it, else the products of the two
# halves of the leaves, each found as a net or as the complement of its inverse. Synthesis can
# share a wide decode between registers or leave it in parts, so the first form is not always there.
proc eco_find_product {what candidates leaf_values depth_limit} {
  set roots [eco_minterm_roots $what $candidates $leaf_values $depth_limit]
  if {[llength $roots] == 1} {
    return $roots
  }
  if {[llength $roots] > 1} {
    error "ECO: [llength $roots] unbuffered nets compute $what: [join [lmap net $roots {$net getName}] {, }]"
  }
  set count [expr {[llength $leaf_values] / 2}]
  if {$count < 2} {
    error "ECO: no net computes $what"
  }
  set half [expr {$count / 2}]
  set parts [list [lrange $leaf_values 0 [expr {2 * $half - 1}]] [lrange $leaf_values [expr {2 * $half}] end]]
  set product {}
  foreach part $parts index {1 2} {
    set part_what "$what, part $index of 2"
    set direct [eco_minterm_roots $part_what $candidates $part $depth_limit]
    if {[llength $direct] == 1} {
      lappend product {*}$direct
      continue
    }
    set inverse [eco_minterm_roots "$part_what, inverted" $candidates $part $depth_limit 1]
    if {[llength $direct] == 0 && [llength $inverse] == 1} {
      lappend product [eco_complement [lindex $inverse 0]]
      continue
    }
    if {[llength $direct] + [llength $inverse] == 0} {
      lappend product {*}[eco_find_product $part_what $candidates $part $depth_limit]
      continue
    }
    error "ECO: [llength $direct] nets and [llength $inverse] inverses compute $part_what"
  }
  return $product
}

# Setup timing of the database as it is, at the slow corner, for choosing where to tap a signal:
# the slow corner's views, the functional constraints and parasitics extracted as eco-extract
# extracts them
proc eco_load_timing {} {
  global eco_timing_loaded
  if {[info exists eco_timing_loaded]} {
    return
  }
  eco_load_functions
  source [file join [file dirname [info script]] .. flow layer_rc.tcl]

  # A placed database has no wires to extract, so its parasitics are estimated from the placement
  global eco_block
  set routed 0
  foreach net [$eco_block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X

    # A search leaves the nets of earlier changes unrouted, so their opens are allowed there
    if {[info exists ::env(ECO_SEARCH)] && $::env(ECO_SEARCH) eq "1"} {
      extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
    } else {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
    }
    set spef [file rootname $::env(ECO_DEF_OUT)]_input.spef
    write_spef $spef
    read_spef $spef
  } else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  unset -nocomplain ::env(BODKIN_SCAN_EN_FREE)
  read_sdc $::env(BODKIN_SDC)
  set eco_timing_loaded 1
}

# Worst setup slack at the slow corner of the paths through a net's driver, in ps
proc eco_net_slack {net} {
  set driver [eco_driver $net]
  set inst [[$driver getInst] getName]
  set pin [get_pins -quiet "$inst/[[$driver getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "ECO: no timing pin for [eco_pin_name $driver]"
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    error "ECO: no setup slack at [eco_pin_name $driver]"
  }
  return [expr {$slack * 1.0}]
}

# Nets that carry a signal: the output of its first driver that is not a buffer or inverter, and
# every net of the buffer and inverter tree behind it, each with its polarity against the net given
proc eco_copies {net} {
  set polarity 1
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV)x} $master -> kind]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$kind eq "INV"} {
      set polarity [expr {1 - $polarity}]
    }
  }
  set copies [list $net $polarity]
  set frontier [list $net $polarity]
  while {[llength $frontier] > 0} {
    set next {}
    foreach {current current_polarity} $frontier {
      foreach iterm [eco_pins $current INPUT] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName] -> kind]} {
          continue
        }
        set copy [[$inst findITerm Y] getNet]
        if {$copy eq "NULL"} {
          continue
        }
        set copy_polarity [expr {$kind eq "INV" ? 1 - $current_polarity : $current_polarity}]
        lappend copies $copy $copy_polarity
        lappend next $copy $copy_polarity
      }
    }
    set frontier $next
  }
  return $copies
}

# The copy of a signal to tap for a new load: of the nets that carry it in the polarity wanted
# (1 the net's own, 0 its complement), the one with the most setup slack at SS, so that the load
# falls where the timing can best take it, and among those within 1 ps of it the one nearest a
# point
proc eco_tap {what net polarity x y} {
  eco_load_timing
  set candidates {}
  foreach {copy copy_polarity} [eco_copies $net] {
    if {$copy_polarity == $polarity} {
      lappend candidates [list $copy [eco_net_slack $copy]]
    }
  }
  if {[llength $candidates] == 0} {
    error "ECO: no net carries $what"
  }
  set best_slack [tcl::mathfunc::max {*}[lmap candidate $candidates {lindex $candidate 1}]]
  set best ""
  set best_distance ""
  foreach candidate $candidates {
    lassign $candidate copy slack
    if {$slack < $best_slack - 1.0} {
      continue
    }
    set distance [eco_distance [eco_inst_centre [[eco_driver $copy] getInst]] [list $x $y]]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  set listed [join [lmap candidate $candidates {format "%s %.1f" [[lindex $candidate 0] getName] [lindex $candidate 1]}] {, }]
  puts "ECO: $what from [$best getName], of [llength $candidates] copies with setup slack in ps at SS: $listed"
  eco_note tap "$what:" [$best getName]
  return $best
}
