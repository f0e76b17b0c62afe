set corners {typical}
source [file dirname [info script]]/open.tcl
set mode $::env(MODE)
set supply 1.20
set factor 1.25
set limit 2.0

# MODE ACTIVITY
switch $mode {
  shift {
    set bench scan_shift_tb
  }
  bist {
    set bench bist_tb
  }
  default {
    error "no activity for mode $mode"
  }
}
read_sdc [file dirname [info script]]/../constraints/$mode.sdc
if {[has_clock_tree]} {
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
} else {
  set clocks "ideal clocks, since the database has no clock tree"
}
set parasitics [load_parasitics]
read_vcd -scope $bench/dut $::env(METRICS_RUN)/$mode.vcd

# ACTIVITY CHECK
set failures 0
set lines [list "static IR drop in $mode, [source_line]" "$parasitics, $clocks, typical corner at $supply V"]
if {$mode eq "shift"} {
  set cycle [expr {[get_property [get_clocks core_clk] period] * 1e-9}]
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "name == Q"] {
    set total [expr {$total + [lindex [get_property $pin activity] 0]}]
    incr count
  }
  set rate [expr {$total / $count * $cycle}]
  lappend lines [format "scan flops toggle %.2f times a shift cycle on average (%d flops)" $rate $count]
  if {$rate < 0.4} {
    lappend lines "FAIL the simulation window does not shift the chains"
    incr failures
  }
} else {
  set duties {}
  foreach pin [get_pins */A_BIST_MEN] {
    lappend duties [lindex [get_property $pin activity] 1]
  }
  set least [tcl::mathfunc::min {*}$duties]
  lappend lines [format "%d macros enabled, the least often in %.1f%% of the core cycles" [llength $duties] [expr {100 * $least}]]
  if {[llength $duties] != 14 || $least < 0.95} {
    lappend lines "FAIL the simulation window does not access every macro every cycle"
    incr failures
  }
}

# POWER
report_power > $out_dir/power_$mode.txt
set cell_power 0.0
set macro_power 0.0
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set master [get_property $inst ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    set macro_power [expr {$macro_power + $power}]
  } elseif {![string match sg13g2_IOPad* $master]} {
    set cell_power [expr {$cell_power + $power}]
  }
}
# The pads draw mostly on IOVDD and Liberty gives one figure for both of their
# supplies, so their power is left out of the core grid
set loads [dict create]
set loose 0
set loose_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_IOPad* [$master getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0 -corner typical
  } elseif {([$master isCore] && [$master getType] ne "CORE_SPACER") || [$master getType] eq "BLOCK"} {
    dict set loads [string map {\\ {}} [$inst getName]] 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
        set loose_power [expr {$loose_power + [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]}]
        break
      }
    }
  }
}
lappend lines [format "power %.1f mW (macros %.1f mW, standard cells %.1f mW), pads left out" \
  [expr {1e3 * ($cell_power + $macro_power)}] [expr {1e3 * $macro_power}] [expr {1e3 * $cell_power}]]

# The grid solver silently drops an instance whose supply pin is on no net,
# so such cells fail the figure once they draw 1% of the power
if {$loose_power > 0.01 * ($cell_power + $macro_power)} {
  lappend lines [format "FAIL %d cells draw %.2f mW with a supply pin on no net, so the grid does not carry it" \
    $loose [expr {1e3 * $loose_power}]]
  incr failures
} elseif {$loose} {
  lappend lines [format "%d cells with a supply pin on no net draw %.3f mW, left out" $loose [expr {1e3 * $loose_power}]]
}

# GRID
# Each net's only pins sit on the bond pads of its supply pads, which makes
# them the sources. Static drop is linear in the load current, so the drop at
# 1.25 times the power is the computed drop times 1.25.
set_pdnsim_net_voltage -net VDD -voltage $supply -corner typical
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typical
foreach net {VDD VSS} {
  set file $out_dir/ir_${mode}_$net.csv
  analyze_power_grid -net $net -corner typical -voltage_file $file
  set stream [open $file]
  gets $stream
  set drop 0.0
  set where ""
  while {[gets $stream row] >= 0} {
    lassign [split $row ,] inst pin layer x y volts
    set inst [string map {\\ {}} $inst]
    if {![dict exists $loads $inst]} {
      continue
    }
    set value [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$value > $drop} {
      set drop $value
      set where [format "%s (%.0f, %.0f um)" $inst $x $y]
    }
  }
  close $stream
  set scaled [expr {$factor * $drop}]
  set share [expr {100 * $scaled / $supply}]
  lappend lines [format "%-3s %6.2f mV at 1.00x, %6.2f mV = %.2f%% at %.2fx, worst at %s" \
    $net [expr {1e3 * $drop}] [expr {1e3 * $scaled}] $share $factor $where]
  if {$share >= $limit} {
    lappend lines [format "FAIL %s drops %.2f%% in %s" $net $share $mode]
    incr failures
  }
  set worst($net) $share
}

# REPORT
set verdict [expr {$failures ? "FAIL" : "PASS"}]
lappend lines [format "IR DROP %s %s: VDD %.2f%%, VSS %.2f%% at %.2fx power, limit under %.0f%% per rail" \
  [string toupper $mode] $verdict $worst(VDD) $worst(VSS) $factor $limit]
set report [open $out_dir/ir_$mode.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit [expr {$failures ? 1 : 0}]
