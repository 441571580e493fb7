set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [concat [glob $platform/lef/fakeregfile_*.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
# cells and macros show only with the supply nets and routing hidden
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
