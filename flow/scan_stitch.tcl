# Scan chains stitched by location, after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Driving pin of a net, or the port that drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set hop 0} {$hop < 32} {incr hop} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || $next eq ""} {
          set next [$iterm getNet]
          if {$pin eq "CLK"} {
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Scan flops by clock domain
array set scan_master $::env(SCAN_SWAP)
set scan_masters {}
foreach {plain scan} [array get scan_master] {
  lappend scan_masters $scan
}
set domains(clk) {}
set domains(pclk) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists domains($port)]} {
    utl::error FLW 920 "scan flop [$inst getName] is clocked from '$port'"
  }
  lappend domains($port) $inst
}

# Order along a serpentine of horizontal bands, so that each chain link is short
set band_height [expr {60 * $dbu}]
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Chains 0 to 6 share the clk flops in equal runs, chain 7 takes every pclk flop
set core_chains 7
set core_flops [serpentine $domains(clk) $band_height]
set length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set members($chain) [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
set members(7) [serpentine $domains(pclk) $band_height]

# A port's own net, or the net behind the buffer that the flow put on the port
proc scan_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match "input*" [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Buffer between a scan_in port and its chain's first flop
# The port drove nothing before stitching, so the flow put no buffer on it; this one takes the port's place in the row.
proc scan_input_buffer {bterm chain} {
  set block [ord::get_db_block]
  lassign $::env(SCAN_PORT_BUFFER) cell input output
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_in_net_$chain"]
  [$buffer findITerm $input] connect [$bterm getNet]
  [$buffer findITerm $output] connect $net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells "scan_in_buffer_$chain"]
  return $net
}

# Buffer between a chain's last flop and its scan_out port
# The port was tied low, so the flow put no buffer on it; this one takes the port's place in the row.
proc scan_output_buffer {bterm net chain} {
  set block [ord::get_db_block]
  lassign $::env(SCAN_PORT_BUFFER) cell input output
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm $input] connect $net
  [$buffer findITerm $output] connect $port_net
  $bterm disconnect
  $bterm connect $port_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells "scan_out_buffer_$chain"]
}

# The scan output is tied low in the netlist. A buffer that the flow put on the port takes the chain
# at its input; otherwise the tie goes and a buffer of our own drives the port.
proc connect_scan_output {chain net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  if {$driver ne "" && ![string match "*dbBTerm*" $driver]} {
    set inst [$driver getInst]
    if {![string match "*tie*" [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set tie_net [$iterm getNet]
          $iterm disconnect
          $iterm connect $net
          set tie [net_driver $tie_net]
          if {$tie ne "" && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $tie_net
          }
          return
        }
      }
    }
    if {[llength [$port_net getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  scan_output_buffer $bterm $net $chain
  if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
    odb::dbNet_destroy $port_net
  }
}

for {set chain 0} {$chain < 8} {incr chain} {
  if {[llength $members($chain)] == 0} {
    utl::error FLW 921 "scan chain $chain has no flops"
  }
  set previous [scan_input_net "scan_in\[$chain\]"]
  set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$previous eq [$scan_in_port getNet]} {
    set previous [scan_input_buffer $scan_in_port $chain]
  }
  foreach inst $members($chain) {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }
  connect_scan_output $chain $previous
  utl::info FLW 922 "scan chain $chain: [llength $members($chain)] flops"
}

# The scan output buffers are new instances: put their supply pins on the grid
global_connect
