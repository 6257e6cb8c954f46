# Supply connection check

# Every supply pin of every instance must sit on VDD or VSS, and each net's shapes must
# form one grid, so that an unconnected supply stops the flow here
set block [ord::get_db_block]
set failures 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set signal [[$iterm getMTerm] getSigType]
    if {$signal ne "POWER" && $signal ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$signal eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$failures < 20} {
        puts "Supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
      incr failures
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "Supply: $net_name grid check failed: $message"
    incr failures
  }
}
if {$failures > 0} {
  error "Supply: $failures faults"
}
puts "Supply: every supply pin is on its net, and both grids are connected"
