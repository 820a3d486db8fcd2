# usage: tclsh scripts/check_leakage.tcl START.tsv FINAL.tsv
#
# the recovery's target: standard-cell leakage at SS at least 40% below the stage's start,
# by the same report, with a lower SLVT share of the instances
set target_pct 40.0

proc fail {message} {
  puts "FAIL leakage: $message"
  exit 1
}

proc read_report {file} {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
  set handle [open $file]
  set rows [dict create]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string match class\t* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      fail "$file: unparsed line '$line'"
    }
    lassign $fields class flavour cells ss tt ff
    foreach value [list $cells $ss $tt $ff] {
      if {![string is double -strict $value]} {
        fail "$file: unparsed line '$line'"
      }
    }
    dict set rows [list $class $flavour] [list $cells $ss $tt $ff]
  }
  close $handle
  foreach key {{standard all} {slvt_share_pct all}} {
    if {![dict exists $rows $key]} {
      fail "$file has no row '[join $key]'"
    }
  }
  return $rows
}

if {[llength $argv] != 2} {
  fail "give the start and the final report"
}
set start [read_report [lindex $argv 0]]
set final [read_report [lindex $argv 1]]

# before and after, in uW
puts [format "%-10s %-8s %9s %9s %10s %10s %10s %10s %10s %10s" class flavour cells cells SS SS TT TT FF FF]
foreach key [lsort -unique [concat [dict keys $start] [dict keys $final]]] {
  set before [expr {[dict exists $start $key] ? [dict get $start $key] : {0 0 0 0}}]
  set after [expr {[dict exists $final $key] ? [dict get $final $key] : {0 0 0 0}}]
  set line [format "%-10s %-8s" {*}$key]
  foreach column {0 1 2 3} {
    append line [format " %9s %9s" [lindex $before $column] [lindex $after $column]]
  }
  puts $line
}

set before [lindex [dict get $start {standard all}] 1]
set after [lindex [dict get $final {standard all}] 1]
if {$before <= 0} {
  fail "the start's leakage at SS is $before uW"
}
set saved_pct [expr {100.0 * (1.0 - $after / $before)}]
set share_before [lindex [dict get $start {slvt_share_pct all}] 0]
set share_after [lindex [dict get $final {slvt_share_pct all}] 0]
set figures [format "standard-cell leakage at SS %.1f uW, %.1f uW at the start, %.1f%% lower (target %.0f%%); SLVT %.2f%% of instances, %.2f%% at the start" \
  $after $before $saved_pct $target_pct $share_after $share_before]
if {$saved_pct < $target_pct || $share_after >= $share_before} {
  fail $figures
}
puts "PASS leakage: $figures"
