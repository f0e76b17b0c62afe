set checkpoint $::env(ECO_IN)
source [file dirname [info script]]/eco_common.tcl

# ELECTRICAL REPAIR
# Nets that repair_design creates or splits have no extracted parasitics, and
# without any it sizes their buffers for no wire at all (a buf_1 left driving
# 0.48 pF of trunk). This round therefore repairs on placement estimates of
# every net, with margin for the difference to extraction. repair_design
# counts antenna diodes as fan-out, and split a net of five gates and nine
# diodes into buf_1 chains across the die: the diodes are parked off their nets
# while it runs.
proc electrical_repair {} {
  set parked {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      set iterm [$inst findITerm A]
      if {[$iterm getNet] ne "NULL"} {
        lappend parked $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  estimate_parasitics -placement
  repair_design -slew_margin 15 -cap_margin 15
  foreach {iterm net} $parked {
    $iterm connect $net
  }
  puts "ECO [expr {[llength $parked] / 2}] diodes parked during repair_design"
}

proc electrical_clean {} {
  return [expr {[electrical_violators] == 0}]
}

# TIMING REPAIR
# Setup in mission mode with margin for the reroute, then hold on the
# mode-free constraints and in scan shift, at every corner, on the extracted
# parasitics of the previous round. Buffer removal is skipped: it rebuilds a
# net from its global route, which a net routed in an earlier session lacks
# (RSZ-0074).
proc timing_repair {} {
  size_up_drivers
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal -verbose
  unset_case_analysis [get_ports {test_mode scan_en}]
  unset_path_exceptions -hold -to [get_pins */SCD]
  repair_timing -hold -hold_margin 0.04 -setup_margin 0.1 -max_buffer_percent 2 -verbose
  # Scan shift times every clock together, so the chain hops and soft resets
  # between domains keep their hold and removal checks there. The at-speed
  # cuts between clocks are lifted for one more pass in that mode.
  set clocks {core_clk fe_clk ring_clk tap_tck}
  foreach from $clocks {
    foreach to [lsearch -all -inline -not -exact $clocks $from] {
      unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin 0.04 -setup_margin 0.1 -max_buffer_percent 2 -verbose
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# DRIVERS OF THE LAST SLEW AND CAPACITANCE MISSES
# Misses left after the electrical round are small ones on extracted wire,
# mostly flops into SRAM data pins. The driver of each takes the next drive
# strength, which keeps its net's extracted parasitics valid, before setup and
# hold are repaired. A macro output or a gate without a larger size gets a
# buffer beside it instead, placed clear of a macro's halo as the BIST leaves
# are.
proc buffer_driver {driver} {
  set net [$driver getNet]
  set inst [$driver getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lassign [pin_center $driver] x y
    set south [expr {abs($y - [$box yMin]) < abs($y - [$box yMax])}]
    set y [expr {$south ? [$box yMin] - 26 * $::dbu : [$box yMax] + 22 * $::dbu}]
  } else {
    lassign [$inst getLocation] x y
  }
  set buffer [new_inst sg13g2_buf_4 drive $x $y]
  set stub [new_net drive]
  $driver disconnect
  $driver connect $stub
  [$buffer findITerm A] connect $stub
  [$buffer findITerm X] connect $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $inst
}

proc size_up_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set resized 0
  set buffered 0
  array unset done
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name] || $pin_name eq "pad"} {
      continue
    }
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
      error "electrical report names an unknown instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set key "[$cell getName]/[[$driver getMTerm] getName]"
    if {[info exists done($key)] || [string match sg13g2_IOPad* $master]} {
      continue
    }
    if {[[$cell getMaster] getType] eq "BLOCK" || ![regexp {^(sg13g2_.*)_(\d+)$} $master -> family size]} {
      set family none
      set size 16
    }
    set done($key) 1
    set larger_master NULL
    foreach larger {2 4 8 16} {
      set candidate [$::db findMaster ${family}_$larger]
      if {$larger > $size && $candidate ne "NULL" && "${family}_$larger" ne "sg13g2_dfrbp_2"} {
        set larger_master $candidate
        break
      }
    }
    if {$larger_master ne "NULL"} {
      $cell swapMaster $larger_master
      incr resized
    } else {
      buffer_driver $driver
      incr buffered
    }
  }
  puts "ECO $resized drivers of slew and capacitance misses sized up, $buffered buffered"
}

proc timing_clean {} {
  foreach corner $::corners {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
      return 0
    }
  }
  return [electrical_clean]
}

# ONE ROUND
# ECO_REPAIR is electrical or timing. A database that needs no repair of that
# kind passes through unchanged.
set stage [file rootname $::env(ECO_OUT)]
set repair $::env(ECO_REPAIR)
extract_apart ${stage}_in
report_corners ${stage}_in
puts "ECO $stage: [electrical_violators] slew and capacitance misses before repair"
if {![${repair}_clean]} {
  begin_round
  ${repair}_repair
  scan_delay_cells_to_sinks
  end_round $stage
}
write_db $build_dir/$::env(ECO_OUT)
