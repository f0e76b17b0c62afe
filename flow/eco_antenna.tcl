set checkpoint $::env(ECO_IN)
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/eco_drivers.tcl
set stage [file rootname $::env(ECO_OUT)]
set round $::env(ECO_ROUND)
extract_apart ${stage}_in

# MARKERS LEFT BY THE ROUTER
# A detailed route that ends with markers on a net is routed again in a fresh
# session. The previous stage leaves no marker report when it routed nothing.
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

# ANTENNA GATES
# A gate over the ratio gets a diode. Where its net has a diode already, a
# diode has not been enough (a hold buffer at ratio 462 kept it through two
# rounds), and a buf_8 beside the gate takes the long wire on an input of
# 6.6 times the delay cell's gate area instead.
set antenna_report $report_dir/antenna_${stage}_in.txt
check_antennas -report_file $antenna_report
set violations {}
set file [open $antenna_report]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
    dict set violations $pin 1
  }
}
close $file
puts "ECO [dict size $violations] gates over the antenna ratio, [electrical_violators] slew and capacitance misses"

# SCAN HOPS
# A scan input more than 290 um from the cell that drives its net gets a scan
# repeater halfway, as the stitching gives its long hops. The clock tree's hold
# repair put a delay cell on a functional net that also carries chain 1, at the
# far end from the scan input (305 um).
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc long_scan_hops {} {
  set hops {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![scan_sink_pin $iterm] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [inst_center [$driver getInst]] x0 y0
      lassign [inst_center $inst] x1 y1
      if {[um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] > 290} {
        lappend hops [list $iterm [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      }
    }
  }
  return $hops
}

proc scan_repeater {hop} {
  lassign $hop iterm x y
  set net [$iterm getNet]
  set repeater [new_inst sg13g2_buf_2 scan_rep $x $y]
  set branch [new_net scan_rep]
  $iterm disconnect
  $iterm connect $branch
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $branch
}

proc buffer_gate {iterm} {
  set net [$iterm getNet]
  lassign [pin_center $iterm] x y
  set buffer [new_inst sg13g2_buf_8 antenna $x $y]
  set stub [new_net antenna]
  $iterm disconnect
  $iterm connect $stub
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $stub
}

set hops [long_scan_hops]
puts "ECO [llength $hops] scan hops over 290 um"
if {[dict size $violations] > 0 || $marked_nets > 0 || [electrical_violators] > 0 || [llength $hops] > 0} {
  begin_round
  size_up_drivers
  foreach hop $hops {
    scan_repeater $hop
  }
  set diodes 0
  set buffers 0
  foreach pin [dict keys $violations] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna report names an unknown instance in $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {[has_diode [$iterm getNet]]} {
      buffer_gate $iterm
      incr buffers
    } else {
      add_diode $iterm
      incr diodes
    }
  }
  puts "ECO antenna round $round: $diodes diodes, $buffers gates buffered"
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
