# Picture of the placed layout

# Read the views and the placed DEF
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Draw it without the rails and the supply layers above M5, which would cover the cells. M5
# stays, because it carries the south pins.
save_image -resolution 0.1 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(FLOW_IMAGE)
puts "Wrote $::env(FLOW_IMAGE)"
