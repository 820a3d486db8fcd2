source $::env(SCRIPTS_DIR)/load.tcl
set verdict_file $::env(REPORTS_DIR)/ci_checks.txt
file delete -force $verdict_file
load_design [file tail $::env(CHECK_ODB)] 2_floorplan.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints: the SDC again, with every object that it names required to exist
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {STA-[0-9]+.*not found} $line]} {
    lappend failures "sdc: $line"
  }
}

# timing checks: every endpoint constrained, every register clocked, no loop
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_messages [sta::redirect_string_end]
puts $setup_messages
foreach line [split $setup_messages "\n"] {
  if {[regexp -nocase {unconstrained|unclocked|loop} $line]} {
    lappend failures "timing: $line"
  }
}

# macros: inside the core, on the manufacturing grid, fixed, apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro: $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [string compare $first $second] > 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $macros] != 10} {
  lappend failures "macro: [llength $macros] macros placed, 10 expected"
}

# supplies: every supply pin on its net and each grid in one piece. Cells are not legal
# yet, so the grid is checked without them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning -dont_require_terminals} message]} {
    lappend failures "supply: $net_name: $message"
  }
}

set verdict [open $verdict_file w]
if {[llength $failures]} {
  foreach failure $failures {
    puts "ci check failed: $failure"
    puts $verdict "failed: $failure"
  }
} else {
  puts "ci checks passed"
  puts $verdict passed
}
close $verdict
