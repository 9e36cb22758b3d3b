# one empty site beside scan flops, clock gates, gates of four or more inputs and 4:1 muxes
#
# The placement padding is no property of the database, so every step that places cells sources
# this file.
set padded {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    set clock_gate [expr {[$master findMTerm GATE] ne "NULL" && [$master findMTerm GCLK] ne "NULL"}]
    if {$inputs >= 4 || $clock_gate} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
