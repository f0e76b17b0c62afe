# DRIVERS OF SLEW AND CAPACITANCE MISSES
# The driver of each miss on extracted wire takes the next drive strength,
# which keeps its net's extracted parasitics valid. A macro output or a gate
# without a larger size gets a buffer beside it instead, placed clear of a
# macro's halo as the BIST leaves are. The timing rounds keep their own copy
# of these procs, so that their stages are not rebuilt for this file.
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
