# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(IMAGE_DEF)

# Hide the supply nets so that the cells show
set options [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]

# Mark the cells of a spare plan, with the signal wires hidden
if {[info exists ::env(IMAGE_MARKS)]} {
  set plan [open $::env(IMAGE_MARKS)]
  foreach line [split [read $plan] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "cell"} {
      gui::highlight_inst [lindex $fields 1] 0
    }
  }
  close $plan
  lappend options -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false}
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
