# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 16}]
set core [$block getCoreArea]

# Follow a clock net back through clock gates and buffers to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Group the scan flops by clock domain
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  lappend domain_flops($root) $inst
}
set total 0
foreach root [array names domain_flops] {
  incr total [llength $domain_flops($root)]
}
puts "scan stitch: $total scan flops in [array size domain_flops] clock domains"

# Share the chains out by domain size, one at least for each domain
set domains [lsort [array names domain_flops]]
set chains_left $chain_count
array set domain_chains {}
foreach root $domains {
  set domain_chains($root) 1
  incr chains_left -1
}
while {$chains_left > 0} {
  set longest ""
  set longest_length 0
  foreach root $domains {
    set length [expr {double([llength $domain_flops($root)]) / $domain_chains($root)}]
    if {$length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  incr domain_chains($longest)
  incr chains_left -1
}
foreach root $domains {
  if {$domain_chains($root) > [llength $domain_flops($root)]} {
    error "scan stitch: $root has fewer flops than chains"
  }
}

# Order a domain's flops in a serpentine of horizontal bands
proc serpentine {insts bands core} {
  set y_low [$core yMin]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {min($bands - 1, int(($y - $y_low) / $band_height))}]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $inst]
  }
  # Tcl's sort is stable, so sorting by x and then by band keeps x within a band
  set ordered [lsort -integer -index 1 $keyed]
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# Stitch each chain from its scan input port to its scan output port
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain 0
foreach root $domains {
  set ordered [serpentine $domain_flops($root) $domain_chains($root) $core]
  set count [llength $ordered]
  set chains $domain_chains($root)
  for {set part 0} {$part < $chains} {incr part} {
    set first [expr {($count * $part) / $chains}]
    set last [expr {($count * ($part + 1)) / $chains - 1}]
    set members [lrange $ordered $first $last]

    # Keep a synchronizer's first stage off the end of a chain
    if {[llength $members] > 1 && [regexp {stage1} [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }

    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan stitch: scan port $chain not found"
    }
    set previous_net [$in_term getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in_$chain"]
      $in_term connect $previous_net
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set qn [$inst findITerm QN]
      set previous_net [$qn getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $previous_net
      }
    }

    # Give the scan output a net of its own, driven from the chain's tail
    if {[$out_term getNet] ne "NULL"} {
      $out_term disconnect
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $out_term connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    set tail_box [[lindex $members end] getBBox]
    $buffer setLocation [$tail_box xMin] [$tail_box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $chain on $root, [llength $members] flops"
    incr chain
  }
}

# Remove tie cells and nets left without a load
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set tie_net [[$inst getFirstOutput] getNet]
  if {$tie_net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[$tie_net getITermCount] == 1 && [$tie_net getBTermCount] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tie_net
  }
}
