# Walk a clock net back through gates, buffers and inverters to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set net "NULL"
    foreach iterm $inputs {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" && [llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}
