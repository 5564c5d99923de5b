# DOUT capture registers of the SRAMs, found by tracing each DOUT pin to the flops that it drives

proc sram_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
}

# Flops behind a net, through buffers that repair may have put on it
proc flops_on_net {net depth} {
  set flops {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      lappend flops $inst
    } elseif {$depth < 4 && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend flops {*}[flops_on_net [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $flops
}

# Pairs {DOUT pin, capture flop} of one macro
proc sram_captures {macro} {
  set pairs {}
  foreach iterm [$macro getITerms] {
    if {![string match "*DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach flop [flops_on_net [$iterm getNet] 0] {
      lappend pairs [list $iterm $flop]
    }
  }
  return $pairs
}
