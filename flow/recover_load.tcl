# shared by the leakage report and the recovery stage: a routed database timed at the
# three corners of the kit, and the classes and flavours of its cells

proc recover_load {odb sdc spef} {
  define_corners slow typical fast
  foreach {corner libs} [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
      fast $::env(BC_NLDM_LIB_FILES)] {
    foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  read_sdc $sdc
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
}

# the clock network is every cell with a pin on a clock net, apart from the registers and
# latches that the clock reaches only at their clock pin: tree buffers and inverters, clock
# gates, the macros' clock inverters, the leaf split's copies and the clock gates' delay buffers
proc on_clock_network {inst} {
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {!$sequential || [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc cell_flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    return [dict get {SL SLVT L LVT R RVT} $flavour]
  }
  return ""
}

# flops, clock network, repair and hold buffers, logic, and the physical-only cells. The
# flow drops the synthesized netlist's buffers at placement, so every buffer or delay cell
# off the clock network was added by repair, by the port buffering or by hold repair.
proc cell_class {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macros
  }
  if {[$master getType] ne "CORE" || [regexp {^(FILL|DECAP|TAP)} [$master getName]]} {
    return physical
  }
  if {[on_clock_network $inst]} {
    return clock
  }
  if {[$master isSequential]} {
    return flops
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    return buffers
  }
  return logic
}
