set checkpoint 6_route.odb
source [file dirname [info script]]/eco_common.tcl

# STRUCTURE: THE BIST FAN-OUT PER STRIP
# The sequencer's address, read enable and write enable reach every macro.
# Each strip of macros gets a buffer at the centre of its pin edge, and each
# macro a buffer beside its pins, so that a macro pin sees a short stub. The
# strips are found by query: macros sharing a row and an orientation. A trunk
# buffer beside the sequencer's register drives the strip buffers, so that the
# register's own logic keeps a short net; the next round's repair_design holds
# the trunk to the capacitance and slew limits.
proc bist_fanout {} {
  set roots {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^A_BIST_(ADDR\[\d+\]|REN|WEN)$} $pin] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set driver [driver_of $net]
      while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
      }
      if {[lsearch -exact $roots $net] < 0} {
        lappend roots $net
      }
    }
  }
  foreach root $roots {
    # The present buffers of this fan-out go; their loads return to the root
    set loads {}
    set buffers {}
    set queue [list $root]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend buffers $inst
          lappend queue [[$inst findITerm X] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    foreach inst $buffers {
      set out [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    }
    lassign [pin_center [driver_of $root]] x y
    set trunk_buffer [new_inst sg13g2_buf_16 bist_trunk $x $y]
    set trunk [new_net bist_trunk]
    [$trunk_buffer findITerm A] connect $root
    [$trunk_buffer findITerm X] connect $trunk
    incr ::trunk_buffers

    # The old fan-out's diodes sit where its buffers were, across the die,
    # and would keep the root net that long: they go, and the round gives the
    # new nets their own.
    set strips {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        odb::dbInst_destroy $inst
        incr ::old_diodes
        continue
      }
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        $iterm connect $root
        continue
      }
      set box [$inst getBBox]
      dict lappend strips "[$box yMin] [$inst getOrient]" $iterm
    }
    dict for {key pins} $strips {
      # Leaves below a south pin edge or above a north one, clear of the halo
      set leaves {}
      foreach iterm $pins {
        set box [[$iterm getInst] getBBox]
        lassign [pin_center $iterm] x y
        set south [expr {abs($y - [$box yMin]) < abs($y - [$box yMax])}]
        set leaf_y [expr {$south ? [$box yMin] - 26 * $::dbu : [$box yMax] + 22 * $::dbu}]
        set strip_y [expr {$south ? $leaf_y - 8 * $::dbu : $leaf_y + 8 * $::dbu}]
        set leaf [new_inst sg13g2_buf_4 bist_leaf $x $leaf_y]
        set stub [new_net bist_leaf]
        [$leaf findITerm X] connect $stub
        $iterm connect $stub
        lappend leaves [list $x $leaf]
        incr ::leaf_buffers
      }
      set leaves [lsort -integer -index 0 $leaves]
      set middle [lindex $leaves [expr {[llength $leaves] / 2}] 0]
      set strip [new_inst sg13g2_buf_8 bist_strip $middle $strip_y]
      set branch [new_net bist_strip]
      [$strip findITerm X] connect $branch
      [$strip findITerm A] connect $trunk
      foreach leaf $leaves {
        [[lindex $leaf 1] findITerm A] connect $branch
      }
      incr ::strip_buffers
    }
  }
  puts "ECO BIST fan-out: [llength $roots] signals, $::trunk_buffers trunk buffers, $::strip_buffers strip buffers,\
    $::leaf_buffers leaf buffers, $::old_diodes old diodes removed"
}
set old_diodes 0
set trunk_buffers 0
set strip_buffers 0
set leaf_buffers 0

# Signal nets that the routing stage's router left with a marker are routed
# again in the first round.
proc read_markers {} {
  set count 0
  if {[file exists $::report_dir/route_drc.rpt]} {
    set report [open $::report_dir/route_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            set net [$::block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![info exists ::marked($name)]} {
              set ::marked($name) 1
              incr count
            }
          }
        }
      }
    }
    close $report
  }
  puts "ECO $count signal nets with router markers"
}

# STRUCTURE: LONG SCAN HOPS
# A scan hop runs from one chain element (a scan flop, lockup latch or scan
# repeater) to the next, through any plain buffers or delay cells between.
# The stitch puts repeaters along long hops, but legalization keeps every
# cell but its members out of a placement region, so a repeater that fell in
# the tracker region was pushed to its edge and a hop across the region grew
# long. A hop over the limit gets a scan repeater at its midpoint, in front
# of the sink; a midpoint inside a region makes the repeater a member of that
# region's group, so that the legalizer lets it stay there.
set scan_hop_limit_um 280.0
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_sink {iterm} {
  return [expr {[scan_sink_pin $iterm] ||
    ([string match scan_rep* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A")}]
}

proc region_group_at {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach group [$::block getGroups] {
          if {[$group getRegion] eq $region} {
            return $group
          }
        }
      }
    }
  }
  return NULL
}

proc scan_long_hops {} {
  set sinks {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [is_scan_sink $iterm]} {
        lappend sinks $iterm
      }
    }
  }
  set added 0
  foreach sink $sinks {
    set net [$sink getNet]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]] && ![string match scan_rep* [[$driver getInst] getName]]} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [inst_center [$driver getInst]] x0 y0
    lassign [inst_center [$sink getInst]] x1 y1
    set hop [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$hop <= $::scan_hop_limit_um} {
      continue
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set repeater [new_inst sg13g2_buf_2 scan_rep $x $y]
    set group [region_group_at $x $y]
    if {$group ne "NULL"} {
      $group addInst $repeater
    }
    set out [new_net scan_rep]
    $sink disconnect
    $sink connect $out
    [$repeater findITerm X] connect $out
    [$repeater findITerm A] connect $net
    incr added
    puts [format "ECO scan hop of %.1f um from %s to %s: repeater %s%s" $hop [[$driver getInst] getName] \
      [[$sink getInst] getName] [$repeater getName] [expr {$group ne "NULL" ? " in [$group getName]" : ""}]]
  }
  puts "ECO $added scan repeaters on long hops"
}

# STRUCTURE
read_markers
begin_round
bist_fanout
scan_delay_cells_to_sinks
scan_long_hops

# Nets from the input pads cross the pad ring's clearance into the core on
# lower metal: each gate they drive gets a diode.
foreach pad [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    set p2c [$pad findITerm p2c]
    if {$p2c ne "NULL" && [$p2c getNet] ne "NULL" && ![has_diode [$p2c getNet]]} {
      foreach iterm [[$p2c getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "BLOCK" &&
            [[$iterm getNet] getSigType] ne "CLOCK"} {
          add_diode $iterm
        }
      }
    }
  }
}
end_round structure
write_db $build_dir/6_eco1.odb
