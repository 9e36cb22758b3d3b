# a placed level with its outline scaled by FACTOR about the origin, kept on the four-track grid,
# so that the same cells fill too much or too little of it
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set step_x [expr {round(1.92 * $dbu)}]
set step_y [expr {round(1.68 * $dbu)}]
set width [expr {$step_x * round([$die dx] * $::env(FACTOR) / $step_x)}]
set height [expr {$step_y * round([$die dy] * $::env(FACTOR) / $step_y)}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [expr {[$die yMin] + $height}]]
puts "outline [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"
write_def $::env(OUT)
