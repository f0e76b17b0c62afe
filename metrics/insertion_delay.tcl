set corners {slow typical fast}
source [file dirname [info script]]/open.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The constraints' 5% OCV derates would stretch every late arrival, and the
# insertion delay is a figure of the tree itself
unset_timing_derate
set parasitics [load_parasitics]
set limit 3.5

# A register or macro clock pin: one that launches data or checks it, and
# drives no clock, as a clock gate does. A_BIST_CLK only checks data, so
# all_registers leaves it out and it is added by hand.
proc is_sink {vertex} {
  set found 0
  set gate 0
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set found 1
    }
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" combinational} && [sta::is_clock [$edge to_pin]]} {
      set gate 1
    }
  }
  $edges finish
  return [expr {$found && !$gate}]
}

# SINK LATENCIES
# The late arrival of the clock's rising edge at every register and macro
# clock pin, less the time of that edge at its pad. A pin behind an inverter
# sees it as a fall.
sta::worst_slack_cmd max
set latency [dict create]
set sinks [all_registers -clock_pins]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
  if {[sta::is_clock $pin] && [lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  if {![is_sink $vertex]} {
    continue
  }
  set name [get_full_name $pin]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      if {![dict exists $latency $clock $corner $name] || $time > [dict get $latency $clock $corner $name]} {
        dict set latency $clock $corner $name $time
      }
    }
    $paths finish
  }
}

# REPORT
set report [open $out_dir/insertion_delay.txt w]
set lines [list "insertion delay from the clock pad, [source_line], $parasitics" \
  [format "%-9s %-8s %6s %8s %8s  %s" clock corner sinks max_ns mean_ns "latest sink"]]
set worst 0.0
set worst_at ""
set failures 0
foreach clock {core_clk fe_clk ring_clk tap_tck} {
  foreach corner $corners {
    if {![dict exists $latency $clock $corner]} {
      lappend lines "FAIL $clock reaches no register at $corner"
      incr failures
      continue
    }
    set pins [dict get $latency $clock $corner]
    set sorted [lsort -real -stride 2 -index 1 -decreasing $pins]
    lassign $sorted latest most
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    lappend lines [format "%-9s %-8s %6d %8.3f %8.3f  %s" $clock $corner [dict size $pins] $most $mean $latest]
    if {$most > $worst} {
      set worst $most
      set worst_at "$clock at $corner, $latest"
    }
    if {$most >= $limit} {
      lappend lines [format "FAIL %s at %s: %.3f ns at %s" $clock $corner $most $latest]
      incr failures
    }
  }
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
lappend lines [format "INSERTION DELAY %s: worst %.3f ns (%s), limit under %.1f ns" $verdict $worst $worst_at $limit]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit [expr {$failures ? 1 : 0}]
