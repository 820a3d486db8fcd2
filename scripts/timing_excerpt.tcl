# usage: tclsh scripts/timing_excerpt.tcl --from SIGNOFF_OUT --run NAME --modes "func shift" --corners "SS TT FF" --out FILE.rst

package require json

proc fail {message} {
    puts stderr "timing_excerpt: $message"
    exit 1
}

proc slurp {path} {
    if {![file readable $path]} {
        fail "$path is missing"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

proc need {dictionary args} {
    if {![dict exists $dictionary {*}$args]} {
        fail "report.json has no [join $args .]"
    }
    dict get $dictionary {*}$args
}

proc item {check name} {
    foreach entry [need $::report checks $check items] {
        if {[dict get $entry name] eq $name} {
            return $entry
        }
    }
    fail "report.json has no item $name in the check $check"
}

proc figure {name} {
    set value [need $::report figures $name]
    if {![string is double -strict $value]} {
        fail "the figure $name is not a number: $value"
    }
    return $value
}

proc ns {value} {
    format %.4f $value
}

proc ps {value} {
    format %.1f [expr {$value * 1000.0}]
}

# ord_data[0] ... ord_data[127] ord_valid -> ord_data[127:0], ord_valid
proc buses {names} {
    set bits [dict create]
    set order {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            if {![dict exists $bits $base]} { lappend order $base }
            dict lappend bits $base $index
        } else {
            lappend order $name
            dict set bits $name {}
        }
    }
    set parts {}
    foreach base $order {
        set indices [lsort -integer -unique [dict get $bits $base]]
        if {![llength $indices]} {
            lappend parts "``$base``"
            continue
        }
        set runs {}
        set low [lindex $indices 0]
        set high $low
        foreach index [lrange $indices 1 end] {
            if {$index == $high + 1} {
                set high $index
                continue
            }
            lappend runs [expr {$low == $high ? $low : "$high:$low"}]
            set low $index
            set high $index
        }
        lappend runs [expr {$low == $high ? $low : "$high:$low"}]
        foreach run [lreverse $runs] {
            lappend parts "``$base\[$run\]``"
        }
    }
    join $parts ", "
}

proc table {title header rows} {
    set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
    foreach row [concat [list $header] $rows] {
        set first 1
        foreach cell $row {
            lappend lines "   [expr {$first ? "*" : " "}] - $cell"
            set first 0
        }
    }
    lappend lines ""
    join $lines \n
}

proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 90} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return "[join $lines \n]\n"
}

proc heading {text mark} {
    return "$text\n[string repeat $mark [string length $text]]\n"
}

# paths of a report_checks file: group, start, end, arrival, required, slack and the lines
proc paths {path} {
    set text [slurp $path]
    set blocks [lrange [regexp -all -inline -indices -line {^Startpoint: } $text] 0 end]
    if {![llength $blocks]} {
        fail "$path holds no path"
    }
    set found {}
    set starts [lmap block $blocks {lindex $block 0}]
    lappend starts [string length $text]
    for {set index 0} {$index < [llength $blocks]} {incr index} {
        set body [string trimright [string range $text [lindex $starts $index] [expr {[lindex $starts $index+1] - 1}]]]
        if {![regexp -line {^Startpoint: (\S+)} $body -> start] ||
            ![regexp -line {^Endpoint: (\S+)} $body -> end] ||
            ![regexp -line {^Path Group: (.+)$} $body -> group] ||
            ![regexp -line {^\s+(-?[0-9.]+)\s+data arrival time$} $body -> arrival] ||
            ![regexp -line {^\s+(-?[0-9.]+)\s+data required time$} $body -> required] ||
            ![regexp -line {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $body -> slack]} {
            fail "can't read path [expr {$index + 1}] of $path"
        }
        lappend found [dict create group $group start $start end $end arrival $arrival required $required slack $slack text $body]
    }
    return $found
}

# options
set options [dict create]
foreach {key value} $argv {
    if {$key ni {--from --run --modes --corners --out}} {
        fail "unknown option $key"
    }
    dict set options $key $value
}
foreach key {--from --run --modes --corners --out} {
    if {![dict exists $options $key] || [dict get $options $key] eq ""} {
        fail "give $key"
    }
}
set folder [dict get $options --from]
set run [dict get $options --run]
set modes [dict get $options --modes]
set corners [dict get $options --corners]

set report [json::json2dict [slurp [file join $folder report.json]]]
# the judged database is the final one; a frozen check also lists its start
set databases [lsearch -all -inline -glob [dict keys [need $report inputs]] *.odb]
set database [lsearch -inline -glob $databases */6_final.odb]
if {$database eq ""} {
    set database [lindex $databases 0]
}
if {$database eq ""} {
    fail "report.json names no database among its inputs"
}
set clocks [lmap name [dict keys [need $report figures]] {
    expr {[regexp "^period_(.+)_ns\$" $name -> clock] ? $clock : [continue]}
}]
if {![llength $clocks]} {
    fail "report.json has no clock periods"
}

set out {}
lappend out [heading "Timing of $run" =]
lappend out [paragraph "Generated by scripts/timing_excerpt.tcl from the sign-off output of $run\
(signoff [need $report version], verdict [need $report verdict], database $database).\
Figures are in ns unless a column says otherwise."]

# slack by mode and corner; sign-off writes a slack under 1e-4 ns in exponent form (1.9e-05)
set rows {}
foreach mode $modes {
    foreach corner $corners {
        set row [list $mode $corner]
        foreach kind {setup hold} {
            set entry [item slack $kind/$mode/$corner]
            set text [dict get $entry text]
            if {![regexp {^(-?[0-9.]+(?:e[-+]?[0-9]+)?) ns \(at least [-0-9.]+\), (.+?)(?:; (\d+) of (\d+) endpoints miss, by ([0-9.]+) ns in all)?$} \
                      $text -> slack path missing total total_slack]} {
                fail "can't read the item $kind/$mode/$corner: $text"
            }
            set status [dict get $entry status]
            if {$status eq "pass" && $missing eq ""} {
                set endpoints none
            } elseif {$status eq "fail" && $missing ne ""} {
                set endpoints "$missing of $total, TNS -[ns $total_slack]"
            } else {
                fail "the item $kind/$mode/$corner is $status: $text"
            }
            # the item rounds to five digits, the figure does not
            set value [figure ${kind}_slack_${mode}_${corner}_ns]
            if {abs($slack - $value) > max(1e-6, abs($value) * 1e-4)} {
                fail "the item $kind/$mode/$corner ($slack) and its figure ($value) disagree"
            }
            lappend row [ns $value] $endpoints
        }
        foreach kind {output_setup output_hold} {
            set text [dict get [item slack $kind/$mode/$corner] text]
            if {![regexp {^(-?[0-9.]+(?:e[-+]?[0-9]+)?) ns } $text -> slack]} {
                fail "can't read the item $kind/$mode/$corner: $text"
            }
            lappend row [ns $slack]
        }
        lappend rows $row
    }
}
lappend out [heading "Slack" -]
lappend out [table "Worst slack of each mode and corner" \
    {Mode Corner Setup "Setup endpoints that miss" Hold "Hold endpoints that miss" "Output setup" "Output hold"} $rows]

# worst paths
foreach mode $modes {
    foreach corner $corners {
        lappend out [heading "$mode at $corner" -]
        set rows {}
        set worst {}
        foreach kind {setup hold} {
            set found [paths [file join $folder timing $mode $corner $kind.rpt]]
            set groups [dict create]
            foreach path $found {
                set group [dict get $path group]
                if {![dict exists $groups $group] || [dict get $path slack] < [dict get $groups $group slack]} {
                    dict set groups $group $path
                }
            }
            set least [lindex [lsort -real -index 1 [lmap path $found {list $path [dict get $path slack]}]] 0 0]
            if {abs([dict get $least slack] - [figure ${kind}_slack_${mode}_${corner}_ns]) > 0.00006} {
                fail "the worst path of $mode/$corner/$kind.rpt ([dict get $least slack]) is not the run's worst $kind slack"
            }
            dict set worst $kind $least
            foreach group [lsort [dict keys $groups]] {
                set path [dict get $groups $group]
                lappend rows [list $kind $group "``[dict get $path start]``" "``[dict get $path end]``" \
                    [dict get $path arrival] [dict get $path required] [dict get $path slack]]
            }
        }
        lappend out [table "Worst path of each group, $mode at $corner" \
            {Check Group Startpoint Endpoint Arrival Required Slack} $rows]
        foreach kind {setup hold} {
            lappend out "The worst $kind path, as the timer reports it:\n"
            lappend out ".. code-block:: text\n"
            foreach line [split [dict get $worst $kind text] \n] {
                lappend out [string trimright "   $line"]
            }
            lappend out ""
        }
    }
}

# port budgets and the clock at the port registers
lappend out [heading "Port budgets" -]
lappend out [paragraph "Each budget is the delay outside the block, counted from the mean clock arrival at\
the registers. The constraints give that arrival by a reference register whose arrival is\
nearest the mean at each corner."]
foreach mode $modes {
    set budgets [dict create]
    foreach corner $corners {
        set path [file join $folder timing $mode $corner effective.sdc]
        set seen [dict create]
        foreach line [split [slurp $path] \n] {
            if {![regexp {^set_(input|output)_delay } $line]} continue
            if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max)(?: -add_delay)?(?: -reference_pin \[get_pins \{[^\}]+\}\])? \[get_ports \{([^\}]+)\}\]$} \
                      $line -> direction delay clock side port]} {
                fail "can't read the line '$line' of $path"
            }
            dict set seen $port,$direction,$clock,$side $delay
        }
        if {![dict size $seen]} {
            fail "$path sets no port delay"
        }
        if {[dict size $budgets] && $seen ne $budgets} {
            fail "the port delays of $mode differ between corners"
        }
        set budgets $seen
    }
    set groups [dict create]
    dict for {key delay} $budgets {
        lassign [split $key ,] port direction clock side
        if {$side eq "min"} continue
        if {![dict exists $budgets $port,$direction,$clock,min]} {
            fail "$port has a -max $direction delay on $clock and no -min"
        }
        regexp {^([a-z]+)_} $port -> prefix
        dict lappend groups [list $prefix $direction $clock $delay [dict get $budgets $port,$direction,$clock,min]] $port
    }
    set rows {}
    foreach key [lsort -index 0 [dict keys $groups]] {
        lassign $key prefix direction clock max min
        lappend rows [list [buses [lsort -dictionary [dict get $groups $key]]] $direction "``$clock``" [ns $max] [ns $min]]
    }
    set verdicts {}
    foreach direction {input output} {
        set entry [item sdc ${direction}_delay/$mode]
        lappend verdicts "${direction}_delay/$mode [dict get $entry status] ([dict get $entry text])"
    }
    lappend out [table "Port delays outside the block in $mode" {Ports Direction Clock "Max" "Min"} $rows]
    lappend out [paragraph "Sign-off's checks of these budgets against the specification's limits: [join $verdicts {, }]."]
}

set rows {}
foreach mode $modes {
    foreach corner $corners {
        set tsv [slurp [file join $folder timing $mode $corner sta.tsv]]
        set references [dict create]
        foreach {- clock pin arrival} [regexp -all -inline -line {^reference\t([^\t]+)\t([^\t]+)\t(-?[0-9.]+)$} $tsv] {
            dict set references $clock [list $pin $arrival]
        }
        foreach clock $clocks {
            if {![dict exists $references $clock]} {
                fail "$mode/$corner/sta.tsv has no reference register of $clock"
            }
            lassign [dict get $references $clock] pin arrival
            set mean [figure clock_arrival_${clock}_${mode}_${corner}_ns]
            set entry [item clocks port_skew/$mode/$corner/$clock]
            if {![regexp {^([0-9.]+(?:e[-+]?[0-9]+)?) ns \(at most ([0-9.]+)\), (\S+) at ([0-9.]+), mean ([0-9.]+); (\d+) of (\d+) port registers over$} \
                      [dict get $entry text] -> skew limit register at - over count]} {
                fail "can't read the item port_skew/$mode/$corner/$clock: [dict get $entry text]"
            }
            lappend rows [list $mode $corner "``$clock``" [ps $mean] "``$pin``" [ps $arrival] $count \
                [ps $skew] "``$register`` at [ps $at]" [ps $limit] [dict get $entry status]]
        }
    }
}
lappend out [heading "Clock at the port registers" -]
lappend out [paragraph "The mean arrival is the clock latency from the block's clock pin to its registers.\
The skew is the largest distance of a port register's arrival from that mean."]
lappend out [table "Clock latency and skew at the port registers (ps)" \
    {Mode Corner Clock "Mean arrival" "Reference register" "Its arrival" "Port registers" Skew "Farthest register" Limit Status} $rows]

if {[catch {
    set stream [open [dict get $options --out] w]
    puts -nonewline $stream [string trimright [join $out \n]]\n
    close $stream
} message]} {
    fail "can't write [dict get $options --out]: $message"
}
puts "timing_excerpt: [llength $modes] modes and [llength $corners] corners of $run written to [dict get $options --out]"
