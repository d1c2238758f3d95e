source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

read_lefs
read_def $::env(DEF)

# cells, macros and pins, without the rails and the power mesh that would hide them
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
