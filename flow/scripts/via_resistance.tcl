# via resistances from the technology LEF
#
# The platform's RC settings give the database a tenth of the technology LEF's via resistances,
# and the extraction rules hold none, so extraction read the vias far lighter than sign-off does.
proc use_lef_via_resistance {lef} {
  set tech [ord::get_db_tech]
  set file [open $lef]
  set text [regsub -all -line {#.*$} [read $file] {}]
  close $file
  foreach {match name body} [regexp -all -inline {(?n)^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1} $text] {
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "CUT" && [regexp {(?n)^\s*RESISTANCE\s+([\d.]+)\s*;} $body -> ohms]} {
      $layer setResistance $ohms
    }
  }
}
