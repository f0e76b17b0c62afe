set checkpoint 6_eco3.odb
source [file dirname [info script]]/eco_common.tcl

# MARKERS AND ANTENNAS LEFT BY THE ROUTER
# A detailed route that ends with markers on a net is routed again in a fresh
# session, with the antenna round if there is one.
set marked_nets 0
set report [open $report_dir/eco_drc_6_eco3.rpt]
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
puts "ECO $marked_nets signal nets with router markers"
if {[antenna_round 1] == 0 && $marked_nets > 0} {
  begin_round
  end_round markers
}
check_antennas -report_file $report_dir/antenna_eco.txt
write_db $build_dir/6_eco.odb

# PARASITICS AND REPORTS
extract_corners 6_eco
report_corners eco
set report $report_dir/eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
foreach corner $corners {
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 >> $report
}
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 >> $report
puts "ECO final: [electrical_violators] slew and capacitance misses"
