# parasitics of a routed level at nominal RC, with the technology LEF's via resistances
#
# The database keeps the via resistances that the flow's RC settings gave it, a tenth of the
# technology LEF's, and the extraction rules hold none, so the LEF's values are set first.
read_db $::env(STAGE_DB)
set tech [ord::get_db_tech]
set file [open $::env(TECH_LEF)]
set text [regsub -all -line {#.*$} [read $file] {}]
close $file
foreach {match name body} [regexp -all -inline {(?n)^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1} $text] {
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "CUT" && [regexp {(?n)^\s*RESISTANCE\s+([\d.]+)\s*;} $body -> ohms]} {
    $layer setResistance $ohms
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
