# every edge-triggered flop without an asynchronous pin becomes its scan twin: SDFH and
# SDFL compute QN = !(SE ? SI : D), the same QN = !D as DFFHQN and DFFLQN while SE is 0
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no scan twin for [$inst getName] ($master_name)"
  }

  # the masters differ in pins, so the flop is built anew under its own name
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 923 "scan: $swapped flops swapped, [llength $kept] sequential cells stay out of scan"
foreach line $kept {
  puts "scan: not swapped $line"
}
