# scan input wires
#
# scan_in[0] runs 2.5 mm from the south edge to u_partition0, and on the thin layers it missed
# setup by 0.195 ns at sign-off at S = 3427.2 um. Each scan input's wire, through the repeaters
# that placement put on it, runs north on TopMetal1 (0.021 ohm per square against 0.103 on
# Metal2 to Metal5) and east or west on Metal5, and later repairs leave it be.
#
# Since no later repair resizes them, the repeaters on these wires, the kept input port buffers
# among them, are made at least sg13g2_buf_4 here, and the global routing step legalizes them. Placement had left buffers of
# one and two drive units on scan_in[2], whose five repeaters took 1.65 ns to u_partition1 and
# missed setup by 0.127 ns (run t46).
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set resized 0
set scan_nets 0
foreach port [$block getBTerms] {
  if {![string match {scan_in*} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set cells {}
  while {$net ne "NULL"} {
    route_on_layers [$net getName] Metal5-TopMetal1
    lappend nets_kept [$net getName]
    incr scan_nets
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set next NULL
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend cells [$inst getName]
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
          set kept [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst swapMaster $strong_buffer
          $inst setDoNotTouch $kept
          incr resized
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set next [$iterm getNet]
          }
        }
      }
    }
    set net $next
  }
  if {[llength $cells]} {
    set_dont_touch [get_cells $cells]
  }
}
set_dont_touch [get_nets $nets_kept]
puts "scan input wires on Metal5 and TopMetal1: $scan_nets nets, $resized repeaters made sg13g2_buf_4"
