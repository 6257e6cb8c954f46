# Parasitics against the netlist at one corner

set corner $::env(VIEWS_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set views $::env(VIEWS_DIR)
set check $::env(VIEWS_WORK)/check

# Link the logical netlist with the corner's libraries
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $views/bodkin_dec.v
link_design bodkin_dec
puts "views-check: linked $views/bodkin_dec.v, [llength [get_cells *]] cells"

# Read the corner's parasitics
puts "views-check: reading $views/bodkin_dec_$suffix.spef"
read_spef $views/bodkin_dec_$suffix.spef
puts "views-check: views read"

# Accept an unannotated driver only where its net has no load
set listing $check/unannotated_$suffix.txt
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set lines [split [read $handle] \n]
close $handle
set floating 0
set loaded {}
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "views-check: unannotated driver $name is not in the netlist"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne "" && $net ne "NULL"} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
      [get_ports -quiet -of_objects $net -filter "direction==output"]]
  }
  if {[llength $loads]} {
    lappend loaded $name
  } else {
    incr floating
  }
}
if {[llength $loaded]} {
  error "views-check: [llength $loaded] loaded nets have no parasitics, first [lindex $loaded 0]"
}
if {![regexp {Found (\d+) unannotated} [join $lines \n] -> count] || $count != $floating} {
  error "views-check: the annotation report of $listing was not understood"
}
set figures [open $check/spef_$suffix.txt w]
puts $figures "nets [llength [get_nets *]]"
puts $figures "floating_drivers $floating"
close $figures
puts "views-check: every loaded net is annotated, $floating drivers without a load have no parasitics"
