# Router session on the scratch DEF of the metal-only step. Only the new connections are regular nets there, and
# they are routed on Metal1 to Metal4; every other shape is special wiring that the router keeps as it is.
foreach lef $::env(ECO3_LEFS) {
  read_lef $lef
}
read_def $::env(ECO3_SCRATCH_DEF)

set_routing_layers -signal Metal2-Metal4
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $::env(ECO3_DRC) \
  -or_seed $::env(OR_SEED) -verbose 1
# Antenna faults on the new nets are mended with metal bridges only, since no cell may be added
if {[check_antennas -report_file $::env(ECO3_ANTENNA)]} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $::env(ECO3_DRC) \
    -or_seed $::env(OR_SEED) -verbose 1
  check_antennas -report_file $::env(ECO3_ANTENNA)
}
write_def $::env(ECO3_ROUTED_DEF)
