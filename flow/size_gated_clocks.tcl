# Clock buffers behind the clock gates

# Size up the buffers behind each clock gate. The tree builder gives the gated branches of the
# elimination rows BUFx4 buffers that take 60 ps a stage with 60 flops behind them, so those
# flops came out 60 ps later than the free branches at SS.
set block [ord::get_db_block]
set db [ord::get_db]
array set larger {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set resized 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master_name [[$load getMaster] getName]
      if {![$iterm isInputSignal] || ![string match BUF* $master_name]} {
        continue
      }
      if {[info exists larger($master_name)]} {
        $load swapMaster [$db findMaster $larger($master_name)]
        incr resized
      }
      lappend nets [[$load getFirstOutput] getNet]
    }
  }
}
puts "Clock tree: $resized buffers behind $gates clock gates sized up"
