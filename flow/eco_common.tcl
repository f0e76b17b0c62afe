source [file dirname [info script]]/corners.tcl
read_sdc $::env(SDC)
source [file dirname [info script]]/link_resets.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The ECO works on the routed database in rounds, each in a session of its
# own: a second detailed route in one session stalls on Metal4 to TopMetal1
# markers that a fresh session routes clean. A round edits the netlist or
# placement, gives long rerouted nets their antenna diodes, legalises only the
# new and moved cells, strips the wires of every net whose pins changed or
# whose cells moved, and routes those nets again globally and in detail.

# Extraction rewrites the router's wires in the session that runs it, and the
# detailed router then stops on them (DRT-1010). A round's parasitics come
# from a separate session on its input checkpoint.
set flow_dir [file dirname [info script]]
proc extract_apart {name} {
  exec env EXTRACT_CHECKPOINT=$::checkpoint EXTRACT_NAME=$name openroad -no_init -exit \
    $::flow_dir/extract_db.tcl >& $::build_dir/logs/$name.log
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/${name}_${corner}.spef
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cells and nets carry their round's input checkpoint in their names
set new_count 0
set checkpoint_name [file rootname $checkpoint]
proc new_inst {master_name prefix x y} {
  set master [$::db findMaster $master_name]
  set name "${prefix}_${::checkpoint_name}_[incr ::new_count]"
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set ::moved_cell($name) 1
  return $inst
}

proc new_net {prefix} {
  return [odb::dbNet_create $::block "${prefix}_net_${::checkpoint_name}_[incr ::new_count]"]
}

# ROUND BOOKKEEPING
proc begin_round {} {
  array unset ::master_before
  array unset ::pins_before
  array unset ::moved_cell
  foreach inst [$::block getInsts] {
    set ::master_before([$inst getName]) [[$inst getMaster] getName]
  }
  foreach net [$::block getNets] {
    set ::pins_before([$net getName]) [net_pins $net]
  }
  global_route -start_incremental
}

# Nets that lose their wires this round: new or changed pins, a moved or
# resized cell on the net, or a router marker left by the routing stage
proc changed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set moved [expr {![info exists ::pins_before($name)] || $::pins_before($name) ne [net_pins $net]
      || [info exists ::marked($name)]}]
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[info exists ::moved_cell($inst_name)] ||
          ([info exists ::master_before($inst_name)] && $::master_before($inst_name) ne [[[$iterm getInst] getMaster] getName])} {
        set moved 1
      }
    }
    if {$moved} {
      lappend nets $net
    }
  }
  return $nets
}

# ANTENNA DIODES BEFORE ROUTING
# A rerouted net longer than the diode span gets an antenna diode beside each
# gate that it drives, before its detailed route. Diodes placed after the
# detailed route restart the router over the whole die.
set diode_span_um 250
proc net_span {net} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [pin_center $iterm] x y
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  return [um [expr {($x1 - $x0) + ($y1 - $y0)}]]
}

proc add_diode {iterm} {
  lassign [pin_center $iterm] x y
  set diode [new_inst sg13g2_antennanp eco_diode $x $y]
  [$diode findITerm A] connect [$iterm getNet]
  return $diode
}

proc has_diode {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

proc diodes_on_long_nets {nets} {
  set count 0
  foreach net $nets {
    if {[$net getSigType] eq "CLOCK" || [has_diode $net] || [net_span $net] < $::diode_span_um} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        add_diode $iterm
        incr count
      }
    }
  }
  return $count
}

# LEGALISE AND ROUTE THE ROUND
proc end_round {round} {
  set nets [changed_nets]
  set diodes [diodes_on_long_nets $nets]
  set nets [changed_nets]
  # Only new, moved and resized cells may move
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::master_before($name)] && $::master_before($name) eq [[$inst getMaster] getName]
        && ![info exists ::moved_cell($name)] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Legalisation can move a new cell onto another net's pins: recount
  set nets [changed_nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO round $round: [llength $nets] nets rerouted, $diodes diodes"
  global_route -end_incremental
  if {[llength $nets] > 0} {
    detailed_route -output_drc $::report_dir/eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
  }
  array unset ::marked
}

# Diodes at the gates that the antenna check still names, and one more round
proc antenna_round {round} {
  set report $::report_dir/antenna_eco_$round.txt
  check_antennas -report_file $report
  set file [open $report]
  set net_name ""
  set pin ""
  set violations {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set violations $net_name $pin 1
    }
  }
  close $file
  if {[dict size $violations] == 0} {
    return 0
  }
  begin_round
  foreach net_name [dict keys $violations] {
    foreach pin [dict keys [dict get $violations $net_name]] {
      set slash [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "antenna report names an unknown instance in $pin"
      }
      add_diode [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    }
  }
  end_round antenna$round
  return [dict size $violations]
}

# MOVES: SCAN DELAY CELLS AT THEIR SINKS
# Hold repair on a scan hop puts its delay cells near the driver. A delay cell
# that feeds a scan input moves beside that input, so the hop that the scan
# net length counts stays short; the delay it adds is the same.
proc scan_sink_pin {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set name [$inst getName]
  return [expr {([string match sg13g2_sdf* $master] && $pin eq "SCD") ||
    ([string match scan_lockup* $name] && $pin eq "D") ||
    ([string match g_scan_out* $name] && $pin eq "A1")}]
}

proc scan_delay_cells_to_sinks {} {
  set moved 0
  foreach net [$::block getNets] {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] != 1 || ![scan_sink_pin [lindex $sinks 0]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {![is_buffer $cell] || [string match scan_rep* [$cell getName]]} {
      continue
    }
    set sink_inst [[lindex $sinks 0] getInst]
    lassign [$cell getLocation] x0 y0
    lassign [$sink_inst getLocation] x1 y1
    if {[um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] > 40} {
      $cell setLocation $x1 $y1
      set ::moved_cell([$cell getName]) 1
      incr moved
    }
  }
  puts "ECO $moved scan delay cells moved to their sinks"
}

# Slew and capacitance misses, leaving out the output pads' board side, whose
# load the SDC sets beyond their own tables and sign-off judges by its range
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line] && ![regexp {/pad\s} $line]} {
      incr count
    }
  }
  return $count
}
