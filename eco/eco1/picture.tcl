set build $::env(BUILD_DIR)
read_db $build/final.odb
set block [ord::get_db_block]

# The placed cells without wires, over exactly the die, at a known scale
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set pixels 1200
set scale [expr {double($pixels) / $width}]
save_image -area [list 0 0 $width $height] -resolution [expr {1.0 / $scale}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $build/reports/eco1_layout.png

# ECO cells as marks for ImageMagick, at their lower left corners: flops red, logic yellow, buffers cyan. The GUI's own
# highlighting is not available without a display.
set channel [open $build/reports/eco1_cells.txt]
set marks [open $build/reports/eco1_cells.draw w]
foreach line [split [string trim [read $channel]] \n] {
  lassign [regsub -all {\\} $line {}] name master x y
  set x [expr {$scale * ($x + 0.5)}]
  set y [expr {$scale * ($height - $y - 0.135)}]
  set colour yellow
  if {[string match SDFH* $master]} {
    set colour red
  } elseif {[string match BUF* $master]} {
    set colour cyan
  }
  puts $marks "fill $colour stroke black circle [format %.0f,%.0f $x $y] [format %.0f,%.0f [expr {$x + 5}] $y]"
}
close $channel
close $marks
