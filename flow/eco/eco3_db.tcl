# The spliced DEF of the metal-only step as the fill-stage database of its layout variant
foreach lef $::env(ECO3_LEFS) {
  read_lef $lef
}
read_def $::env(ECO3_SPLICED_DEF)
check_placement
write_db $::env(ECO3_RESULT_ODB)
