set checkpoint 6_route.odb
source [file dirname [info script]]/open.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
set block [ord::get_db_block]

proc report_corners {stage} {
  set summary [open $::report_dir/$stage.txt w]
  foreach corner {slow fast} {
    puts $summary [format "%s wns_ns %.3f tns_ns %.3f hold_ns %.3f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  close $summary
  puts [exec cat $::report_dir/$stage.txt]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# PARASITICS OF THE ROUTED WIRES
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route_${corner}.spef
}
report_corners eco_before

# REPAIR
# Only cells that the repair adds or resizes may move. Every net whose pins
# change or whose cells move loses its wires and is routed again.
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}
global_route -start_incremental
repair_design
# The parasitics carry the corners' capacitance spread, as sign-off's do. The
# margin covers what a reroute of the repaired nets adds.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -verbose
unset_case_analysis [get_ports {test_mode scan_en}]
unset_path_exceptions -hold -to [get_pins */SCD]
repair_timing -hold -hold_margin 0.02 -setup_margin 0.1 -max_buffer_percent 2 -verbose

# Scan shift times every clock together, so the chain hops and soft resets
# between domains keep their hold and removal checks there. The at-speed cuts
# between clocks are lifted for one more pass in that mode.
set clocks {core_clk fe_clk ring_clk tap_tck}
foreach from $clocks {
  foreach to [lsearch -all -inline -not -exact $clocks $from] {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.02 -setup_margin 0.1 -max_buffer_percent 2 -verbose
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
    set moved_cell([$inst getName]) 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Signal nets that the routing stage's router left with a marker are routed
# again too.
set marked_count 0
if {[file exists $report_dir/route_drc.rpt]} {
  set report [open $report_dir/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> marked_name]} {
          set marked_net [$block findNet $marked_name]
          if {$marked_net ne "NULL" && [$marked_net getSigType] ni {POWER GROUND} && ![info exists marked($marked_name)]} {
            set marked($marked_name) 1
            incr marked_count
          }
        }
      }
    }
  }
  close $report
}
puts "ECO $marked_count signal nets with router markers"

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set moved [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]
    || [info exists marked($name)]}]
  foreach iterm [$net getITerms] {
    if {[info exists moved_cell([[$iterm getInst] getName])]} {
      set moved 1
    }
  }
  if {$moved} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "ECO [llength $changed] new or resized cells, $rerouted nets rerouted"
global_route -end_incremental

# ROUTING OF THE CHANGED NETS
# A clean routed database passes through unchanged, since even an empty
# detailed route takes minutes.
if {$rerouted > 0} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
}
check_antennas -report_file $report_dir/antenna_eco.txt
write_db $build_dir/6_eco.odb

source [file dirname [info script]]/extract.tcl
extract_corners 6_eco
report_corners eco
