# Port buffers

# Give every switching input a buffer of its own, and keep every port buffer through the
# later repairs. Timing-driven placement took the buffer off pf_ready in run a6, which
# sign-off's electrical check then failed.
set block [ord::get_db_block]
set buffer_master BUFx3_ASAP7_75t_SL
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name in {clk reg_clk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set first_master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![regexp {^BUF} [$first_master getName]]} {
      regsub -all {[][]} $name _ plain_name
      insert_buffer -buffer_cell $buffer_master -net [sta::db_net_to_sta $net] \
        -buffer_name ${plain_name}_port_buffer -net_name ${plain_name}_buffered
      puts "Ports: buffer added on input $name"
      incr added
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "Ports: $added input buffers added, $kept port buffers kept from repair"
