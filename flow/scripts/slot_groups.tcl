# SRAM tie cells and output register buffers in the slots' placement groups
#
# Repair gives every constant SRAM pin a tie cell of its own, and the clock tree and repair add
# buffers that drive only the output registers. Those of a slot whose output registers have a
# placement group join it, so that they stay beside the SRAM. Only steps that legalize afterwards
# source this file, since a new member outside its region breaks the placement check.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {![regexp {^slot(\d+)_outputs$} [$group getName] -> slot]} {
    continue
  }
  set members {}
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master getType] ne "CORE" || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      continue
    }
    set loads 0
    set inside 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
          if {![dict exists $members [[$load getInst] getName]]} {
            set inside 0
          }
        }
      }
    }
    if {$loads && $inside} {
      $group addInst $inst
    }
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getType] ne "BLOCK" || [string first "g_slot\[$slot\].u_slot." $name] != 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach driver [$net getITerms] {
        set tie [$driver getInst]
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[$tie getMaster] getName]] && [$tie getGroup] eq "NULL"} {
          $group addInst $tie
        }
      }
    }
  }
}
