# Picture of a level's database after its routed ECO, for the run records.
# Writes runs/LEVEL_eco.png from build/LEVEL/6_final.odb (or PICTURE_DIR).
# make pictures runs it for the slice and the top. PICTURE_WIDTH sets the
# width in pixels (600 by default); the narrow update partition takes 300.
set level $::env(PICTURE_LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
set dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "$root/build/$level"}]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach part {expt_slice expt_update} {
  if {$level ne $part && [string match expt_top* $level]} {
    read_lef $root/build/$part/views/$part.lef
  }
}
read_db $dir/6_final.odb
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 600}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $root/runs/${level}_eco.png
puts "Wrote $root/runs/${level}_eco.png from $dir/6_final.odb"
