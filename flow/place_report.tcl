set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_connect

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
array set vt_count {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  }
}

set summary [open $::env(REPORTS_DIR)/${report_stem}_summary.rpt w]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "cells $cells"
foreach vt {L R SL} {
  puts $summary [format "cells_%s %d %.1f%%" ${vt}VT $vt_count($vt) [expr {100.0 * $vt_count($vt) / max($cells, 1)}]]
}

# setup at the slow corner, with the SDC's derates and uncertainty
proc ps {time} {
  return [format %.1f [expr {$time * 1e12}]]
}
puts $summary "worst_setup_slack_ps [ps [sta::worst_slack_scene [sta::find_scene slow] max]]"
puts $summary "tns_ps [ps [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]"
puts $summary "worst_hold_slack_fast_ps [ps [sta::worst_slack_scene [sta::find_scene fast] min]]"

# worst paths: one per endpoint, with start, end and the number of cells between them
puts $summary "\n# slack_ps depth startpoint endpoint"
set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 19] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set depth 0
  foreach pin [$path pins] {
    if {$pin eq $start} {
      break
    }
    if {[$pin is_driver]} {
      incr depth
    }
  }
  puts $summary [format "%8s %3d %s %s" [ps [$path_end slack]] $depth \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $summary

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${report_stem}_paths.rpt
