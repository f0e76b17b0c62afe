read_db $::env(DFT_DB)
set block [ord::get_db_block]
set out_dir $::env(DFT_DIR)
file mkdir $out_dir

# NET TRACING
# Buffers, delay cells and inverters pass a scan or clock path on, and an
# inverter flips its polarity.
proc pass_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate4sd[0-9]|inv)_} $master -> kind]} {
    return $kind
  }
  return ""
}

proc signal_sinks {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Scan pins reached from a net: the SCD of a scan flop, the D of a lockup
# latch, the A1 of a mux that drives an output pad. Each comes with its
# polarity.
proc scan_sinks {net {inverted 0}} {
  set found {}
  foreach iterm [signal_sinks $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set kind [pass_cell $inst]
    if {$kind ne ""} {
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_sinks $next [expr {$inverted ^ ($kind eq "inv")}]]
      }
    } elseif {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend found [list $iterm $inverted]
    } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
      lappend found [list $iterm $inverted]
    } elseif {[string match sg13g2_mux2* $master] && $pin eq "A1" && [output_port [[$inst findITerm X] getNet]] ne ""} {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}

# The output port that a net reaches through buffers and an output pad
proc output_port {net {inverted 0}} {
  foreach iterm [signal_sinks $net] {
    set inst [$iterm getInst]
    set kind [pass_cell $inst]
    if {$kind ne ""} {
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        set port [output_port $next [expr {$inverted ^ ($kind eq "inv")}]]
        if {$port ne ""} {
          return $port
        }
      }
    } elseif {[string match sg13g2_IOPadOut* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "c2p"} {
      set pad_net [[$inst findITerm pad] getNet]
      return [list [[lindex [$pad_net getBTerms] 0] getName] $inverted]
    }
  }
  return ""
}

# The clock port behind a clock pin, through the tree, clock gates and
# inverters, and the edge of that port which the pin sees as rising
proc clock_source {net} {
  if {[info exists ::clock_of($net)]} {
    return $::clock_of($net)
  }
  set edge rise
  set start $net
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
      break
    }
    set kind [pass_cell $inst]
    if {$kind eq "inv"} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    if {$kind ne ""} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "clock net [$net getName] is driven by $master [$inst getName]"
    }
  }
  set ::clock_of($start) [list $port $edge]
  return $::clock_of($start)
}

# SCAN PORTS
# Scan inputs 0 to 9 are fe_cell_re[9:0], 10 to 15 are fe_cell_im[5:0]
set scan_inputs {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend scan_inputs "fe_cell_re\[$bit\]"
}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend scan_inputs "fe_cell_im\[$bit\]"
}

proc input_pad_net {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPadIn* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  error "no input pad on $port"
}

# TRACE THE CHAINS
set flop_total 0
set latch_total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flop_total
  } elseif {[regexp {^sg13g2_dl[lh]} $master]} {
    incr latch_total
  }
}

set errors {}
set chains {}
array set seen {}
foreach port $scan_inputs {
  set number [llength $chains]
  set net [input_pad_net $port]
  set inverted 0
  set members {}
  set flops 0
  set lockups 0
  set scan_out ""
  while 1 {
    set sinks [scan_sinks $net $inverted]
    if {[llength $sinks] != 1} {
      lappend errors "chain $number from $port: [llength $sinks] scan pins on net [$net getName]"
      break
    }
    lassign [lindex $sinks 0] iterm inverted
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists seen($name)]} {
      lappend errors "chain $number from $port: $name is already on chain $seen($name)"
      break
    }
    set seen($name) $number
    if {[string match sg13g2_mux2* $master]} {
      set scan_out [output_port [[$inst findITerm X] getNet] $inverted]
      if {$scan_out eq ""} {
        lappend errors "chain $number from $port: mux $name reaches no output port"
      }
      break
    }
    if {[string match sg13g2_sdf* $master]} {
      incr flops
      lassign [clock_source [[$inst findITerm CLK] getNet]] clock edge
      lappend members [list flop $name $clock $edge $inverted]
      set net [[$inst findITerm Q] getNet]
    } else {
      incr lockups
      lassign [clock_source [[$inst findITerm GATE_N] getNet]] clock edge
      lappend members [list lockup $name $clock $edge $inverted]
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      lappend errors "chain $number from $port: $name drives nothing"
      break
    }
  }
  lassign $scan_out out_port out_inverted
  lappend chains [list $number $port $out_port $flops $lockups [expr {$out_inverted eq "" ? 0 : $out_inverted}] $members]
}

# Every scan flop must be on a chain
set on_chains 0
set lockups_on_chains 0
foreach chain $chains {
  incr on_chains [lindex $chain 3]
  incr lockups_on_chains [lindex $chain 4]
}
if {$on_chains != $flop_total} {
  lappend errors "[expr {$flop_total - $on_chains}] of $flop_total scan flops are on no chain"
}

# CHAIN DESCRIPTION
# The scan testbench reads the summary lines. A member line gives the clock and
# edge of a flop or latch and the number of inversions, modulo 2, between the
# scan input and its scan pin.
set file [open $out_dir/chains.txt w]
puts $file "database $::env(DFT_DB)"
foreach chain $chains {
  lassign $chain number port out_port flops lockups inverted members
  set in_number [lsearch -exact $scan_inputs $port]
  set out_number -1
  regexp {^fe_res_data\[([0-9]+)\]$} $out_port -> out_number
  puts $file "chain $number in $in_number $port out $out_number $out_port flops $flops lockups $lockups inverted $inverted"
  set position 0
  foreach member $members {
    lassign $member kind name clock edge polarity
    if {$kind eq "flop"} {
      incr position
      puts $file "  $position $name $clock $edge $polarity"
    } else {
      puts $file "  - $name $clock $edge $polarity"
    }
  }
}
close $file

set lengths [lmap chain $chains {lindex $chain 3}]
puts "DFT chains [llength $chains], scan flops $on_chains of $flop_total, lockup latches $lockups_on_chains of $latch_total latches"
puts "DFT lengths $lengths"
foreach error $errors {
  puts "DFT ERROR $error"
}

# A case may edit the database after the chains are traced, so that the
# netlist differs from the description it is checked against
if {[info exists ::env(DFT_EDIT)] && $::env(DFT_EDIT) ne ""} {
  source $::env(DFT_EDIT)
}

# NETLIST
# Cells without a signal pin (fillers, decaps, supply pads, corners) and the
# bond pads have no simulation model and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [string match bondpad* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v

if {[llength $errors]} {
  exit 1
}
