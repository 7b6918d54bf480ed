# clock port behind a register, through buffers, inverters and clock gates; empty if none is found
proc scan_clock_root { inst } {
  return [scan_net_root [[$inst findITerm CLK] getNet] 0]
}

# the scan clock mux (AO22) passes its clock port input in shift, so the input that reaches a port other
# than its select, scan_mode, is followed
proc scan_net_root { net depth } {
  for { } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$cell findITerm A] getNet]
    } elseif { [string match AO22* $master] } {
      foreach input { A1 A2 B1 B2 } {
        set root [scan_net_root [[$cell findITerm $input] getNet] [expr { $depth + 1 }]]
        if { $root ni { "" scan_mode } } {
          return $root
        }
      }
      break
    } else {
      break
    }
  }
  return ""
}

proc scan_is_register { inst } {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

# synchronizer registers stay off the chains: those named in SYNCHRONIZERS, and any register whose D
# comes from another clock port's register through buffers or inverters alone; a clock that is not
# traced to its port, such as a divided one, is taken as related
proc scan_is_synchronizer { inst } {
  if { [info exists ::env(SYNCHRONIZERS)] } {
    foreach pattern $::env(SYNCHRONIZERS) {
      if { [string match $pattern [$inst getName]] } {
        return 1
      }
    }
  }
  set net [[$inst findITerm D] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set cell [$driver getInst]
    if { [scan_is_register $cell] } {
      set source [scan_clock_root $cell]
      set own [scan_clock_root $inst]
      return [expr { $source ne "" && $own ne "" && $source ne $own }]
    }
    if { ![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] } {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# registers that stay plain flops off the chains: the synchronizers, and those named in SCAN_EXCLUDED,
# which drive a clock
proc scan_is_excluded { inst } {
  if { [info exists ::env(SCAN_EXCLUDED)] } {
    foreach pattern $::env(SCAN_EXCLUDED) {
      if { [string match $pattern [$inst getName]] } {
        return 1
      }
    }
  }
  return [scan_is_synchronizer $inst]
}
