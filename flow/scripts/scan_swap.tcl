# scan flops in place of the plain ones
#
# Each flop with a scan twin of the same drive (sg13g2_dfrbpq_1 and sg13g2_sdfrbpq_1) is replaced
# by it under the same name; the twin takes over D, CLK, RESET_B and Q, and its SCE joins scan_en.
# The twin has more pins, so the database cannot swap the master in place. SCD is connected when
# the chains are stitched after global placement. The clock divider's register is left out, as
# the specification keeps it off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(df.*)$} [$master getName] -> kind]} {
    continue
  }
  if {[string match *u_clock_divider.* [$inst getName]]} {
    continue
  }
  set twin [$db findMaster sg13g2_s$kind]
  if {$twin eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"
