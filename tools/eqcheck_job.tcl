# Writes the eqcheck job of one level to standard output.
#
# The reference and its box ports lie in in/ref.v and in/ref.v.boxes, the netlist in in/net.v and
# the synthesis stages, where the reference is the RTL's, in in/stages, one folder below the folder
# where eqcheck runs.
# Usage: tclsh eqcheck_job.tcl TOP CLOCKS RESETS CONSTANTS UNDEFINED HINTS WALL_SECONDS THREADS LIBERTY...
# with CLOCKS a list of ports, RESETS and CONSTANTS lists of port and value pairs, UNDEFINED
# either each (the netlist agrees for every value of an x of the reference) or any (it may take
# any value there), and HINTS either stages (the synthesis stages lead the search) or none (the
# reference is itself a netlist).
lassign $argv top clocks resets constants undefined hints wall threads
set libraries [lrange $argv 8 end]
if {$hints ni {stages none}} {
  error "HINTS is stages or none, not $hints"
}
set golden_x [dict get {each free any dont_care} $undefined]

proc quoted {items} {
  return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}
proc map {pairs} {
  return "{[join [lmap {name value} $pairs { string cat "'$name': $value" }] {, }]}"
}

puts "input_paths:"
puts {  - ['in/ref.v', 'in/ref.v.boxes']}
puts {  - ['in/net.v', 'in/ref.v.boxes']}
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $libraries]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"
# Clock gates and the divided clock make several clocks, so glitches on clocks and resets are
# left to timing sign-off.
puts "control_rule: off"
if {[llength $resets]} {
  puts "reset: [map $resets]"
  puts "reset_cycles: 8"
}
if {[llength $constants]} {
  puts "constants: [map $constants]"
}
if {$hints eq "stages"} {
  puts {hints: ['in/stages']}
}
puts "threads: $threads"
puts "budget_wall_s: $wall"
puts "report_json: report.json"
puts "log_file: check.log"
