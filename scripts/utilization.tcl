# Utilization of one level from its DEF, as the floorplan check counts it: standard cells of LEF
# class CORE (fill, decap and antenna cells are of other classes) and SRAMs, over the level's own
# region. At the top that is the die less the partitions and the cipher quarter.
# Environment: LEVEL, DEF, LEFS, PARTITION (the partition's module), DATA (routed or placed), RESULT.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set region_area [expr {double([$die dx]) * [$die dy]}]

# cells, SRAMs and partitions
set cell_area 0.0
set cells 0
set sram_area 0.0
set srams 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  if {$type eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  } elseif {$type eq "BLOCK" && [$master getName] eq $::env(PARTITION)} {
    set region_area [expr {$region_area - $area}]
    incr partitions
  } elseif {$type eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
    incr srams
  }
}

# cipher quarter, at the level that holds the partitions
if {$partitions} {
  set half [expr {[$die dx] / 2}]
  set region_area [expr {$region_area - double($half) * $half}]
}

set utilization [expr {100.0 * ($cell_area + $sram_area) / $region_area}]
set um2 [expr {double($dbu) * $dbu}]
puts [format "%s: %d standard cells %.0f um2, %d SRAMs %.0f um2, region %.0f um2, utilization %.1f%%" \
  $::env(LEVEL) $cells [expr {$cell_area / $um2}] $srams [expr {$sram_area / $um2}] [expr {$region_area / $um2}] $utilization]
set result [open $::env(RESULT) w]
puts $result [format "utilization.%s %.2f %.1f%%: standard cells %.0f um2 and %d SRAMs %.0f um2 over %.0f um2 (%s DEF)" \
  $::env(LEVEL) $utilization $utilization [expr {$cell_area / $um2}] $srams [expr {$sram_area / $um2}] [expr {$region_area / $um2}] $::env(DATA)]
close $result
