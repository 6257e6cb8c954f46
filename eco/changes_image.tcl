# Picture of the B stepping's changes

# Stop unless the viewer runs, because highlights and labels need it (openroad -gui, with
# QT_QPA_PLATFORM=offscreen)
if {![gui::enabled]} {
  error "ECO image: the viewer is not running"
}

# Read the views and the changed layout
foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_IMAGE_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Color each change by a highlight group of the viewer: green, cyan, magenta
set groups {0 2 3}
set colors {#00ff00 #00ffff #ff00ff}
set titles {}

# Give every rerouted net the color of its change. A net that two changes rerouted takes the
# later color, because the wires on the layout are the later route.
foreach file $::env(ECO_IMAGE_NETS) index {0 1 2} {
  if {$file eq "" || $index eq ""} {
    error "ECO image: ECO_IMAGE_NETS must name exactly three net lists"
  }
  set stream [open $file]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  if {[llength $names] == 0} {
    error "ECO image: no nets in $file"
  }
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      error "ECO image: net $name of $file is not in $::env(ECO_IMAGE_DEF)"
    }
    set change($name) $index
  }
  set title [string map {" id" " ID"} [string map {_ " "} [regsub {_nets\.txt$} [file tail $file] ""]]]
  lappend titles $title
  puts "ECO image: change $title, [llength $names] nets"
}
foreach name [array names change] {
  gui::highlight_net $name [lindex $groups $change($name)]
}

# Read the spare pins' nets from the derivative's DEF
set base_pins [dict create]
set stream [open $::env(ECO_IMAGE_BASE_DEF)]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  regexp {^\s*- (\S+)} $line -> net
  if {[string first "( spare_" $line] >= 0} {
    foreach {match inst pin} [regexp -all -inline {\( (spare_\S+) (\S+) \)} $line] {
      dict set base_pins $inst/$pin [string map {\\ ""} $net]
    }
  }
}
close $stream
if {[dict size $base_pins] == 0} {
  error "ECO image: no spare pins in the nets of $::env(ECO_IMAGE_BASE_DEF)"
}

# Take as used every spare with a pin whose net differs from the derivative's, and give it the
# first change that reroutes one of its new nets
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set moved {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set after [expr {$net eq "NULL" ? "" : [string map {\\ ""} [$net getName]]}]
    set before [expr {[dict exists $base_pins $name/$pin] ? [dict get $base_pins $name/$pin] : ""}]
    if {$after ne $before} {
      lappend moved $after
    }
  }
  if {$moved eq {}} {
    continue
  }
  set first ""
  foreach net $moved {
    if {[info exists change($net)] && ($first eq "" || $change($net) < $first)} {
      set first $change($net)
    }
  }
  if {$first eq ""} {
    error "ECO image: $name has new nets ([join $moved {, }]) that no change reroutes"
  }
  set box [$inst getBBox]
  set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $micron}]
  set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $micron}]
  lappend spares [list $name $first $x $y]
  puts [format "ECO image: %s at (%.2f, %.2f) um, change %s" $name $x $y [lindex $titles $first]]
}
if {$spares eq {}} {
  error "ECO image: no spare is connected differently from $::env(ECO_IMAGE_BASE_DEF)"
}
puts "ECO image: [llength $spares] spare cells used"

# Mark the used spares
set clusters [dict create]
foreach spare $spares {
  lassign $spare name index x y
  gui::highlight_inst $name 1
  add_label -position [list $x $y] -anchor "center" -color "#ffff00" -size 9 "\u25a0"
  regexp {^spare_(\d+)_\d+_(.+)$} $name -> cluster cell
  dict lappend clusters $cluster [list $cell $index $x $y]
}

# Name the cells taken in each cluster, one line a change, on the side away from the next
# cluster to the east, which a label of about 35 um would run into
set centres [dict map {cluster cells} $clusters {
  list [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 2}]] \
    [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 2}]] \
    [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 3}]] / [llength $cells]}]
}]
dict for {cluster cells} $clusters {
  lassign [dict get $centres $cluster] left right y
  set side "left center"
  set x [expr {$right + 2.5}]
  dict for {other centre} $centres {
    set dx [expr {[lindex $centre 0] - $right}]
    if {$other ne $cluster && $dx > 0.0 && $dx < 35.0 && abs([lindex $centre 2] - $y) < 4.0} {
      set side "right center"
      set x [expr {$left - 2.5}]
    }
  }
  set changes [lsort -integer -unique [lmap cell $cells {lindex $cell 1}]]
  foreach index $changes line [lsearch -all $changes *] {
    set names [lmap cell $cells {expr {[lindex $cell 1] == $index ? [lindex $cell 0] : [continue]}}]
    set label_y [expr {$y + 5.0 * (0.5 * ([llength $changes] - 1) - $line)}]
    add_label -position [list $x $label_y] -anchor $side -color [lindex $colors $index] -size 11 \
      "spare $cluster: [join $names { }]"
  }
}

# Name the elimination array's region, which the viewer shades
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    add_label -position [list [expr {[$box xMin] / $micron + 1.0}] [expr {[$box yMax] / $micron - 2.5}]] \
      -anchor "left center" -color "#c0c0c0" -size 11 "region [$region getName]"
  }
}

# Write the legend above the die
set die [$block getDieArea]
set width [expr {[$die xMax] / $micron}]
set height [expr {[$die yMax] / $micron}]
set x 2.0
foreach title $titles color $colors {
  add_label -position [list $x [expr {$height + 5.0}]] -anchor "left center" -color $color -size 14 "change $title"
  set x [expr {$x + 40.0}]
}
add_label -position [list $x [expr {$height + 5.0}]] -anchor "left center" -color "#ffff00" -size 14 \
  "\u25a0 spare cells used, labeled by cluster in the color of their change"

# Draw the die and the macros as outlines, with no standard cells, pins or wires but those
# highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
save_image -resolution 0.15 -area [list -3 -3 [expr {$width + 3.0}] [expr {$height + 9.0}]] $::env(ECO_IMAGE_OUT)
puts "Wrote $::env(ECO_IMAGE_OUT)"
