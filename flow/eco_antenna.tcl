set checkpoint $::env(ECO_IN)
source [file dirname [info script]]/eco_common.tcl
set stage [file rootname $::env(ECO_OUT)]
set round $::env(ECO_ROUND)

# MARKERS AND ANTENNAS LEFT BY THE ROUTER
# A detailed route that ends with markers on a net is routed again in a fresh
# session, with the antenna round if there is one. The previous stage leaves
# no marker report when it routed nothing.
set marked_nets 0
set markers $report_dir/$::env(ECO_MARKERS)
if {[file exists $markers]} {
  set report [open $markers]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && ![info exists marked($name)]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            set marked($name) 1
            incr marked_nets
          }
        }
      }
    }
  }
  close $report
}
puts "ECO $marked_nets signal nets with router markers"
if {[antenna_round $round] == 0 && $marked_nets > 0} {
  begin_round
  end_round antenna$round
}
check_antennas -report_file $report_dir/antenna_${stage}.txt
write_db $build_dir/$::env(ECO_OUT)

# PARASITICS AND REPORTS
extract_corners $stage
report_corners $stage
set report $report_dir/${stage}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
foreach corner $corners {
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 >> $report
}
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 >> $report
puts "ECO $stage: [electrical_violators] slew and capacitance misses"
