# Route of the touched nets, with every other net held

foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

if {[info exists ::env(ECO_SAVE_DEF)]} {
  # Make the database of a finished change from its DEF, and write its DEF without the routing
  # obstructions, as the stock flow's final DEF is written
  read_def $::env(ECO_SAVE_DEF)
  write_db $::env(ECO_DB_OUT)
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getType] eq "ROUTING"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "Removed $removed routing obstructions from the DEF"
  write_def $::env(ECO_DEF_OUT)
} else {
  read_def $::env(ECO_HELD_DEF)
  if {[info exists ::env(ECO_THREADS)]} {
    set_thread_count $::env(ECO_THREADS)
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route

  # Cure antennas with metal alone, because no cell may be added, and keep new pin vias inside
  # the M1 pins, so that the M1 mask stays as it is
  detailed_route -droute_end_iter 64 -verbose 1 -no_timing -bridge_antennas \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $::env(ECO_ROUTED_DEF).drc.rpt
  write_def $::env(ECO_ROUTED_DEF)
}
