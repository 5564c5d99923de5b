# Verilog netlist of a placed or routed DEF, for the scan shift simulation

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog $::env(NETLIST)
