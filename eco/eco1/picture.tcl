set build $::env(BUILD_DIR)
read_db $build/final.odb

# The ECO's cells and their nets over the placed layout, without the supply grid
set channel [open $build/reports/eco1_cells.txt]
foreach line [split [string trim [read $channel]] \n] {
  select -type Inst -name [lindex $line 0] -highlight 0
}
close $channel
select -type Net -name eco1_* -highlight 1
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $build/reports/eco1_cells.png
