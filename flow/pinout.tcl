source [file dirname [info script]]/views_open.tcl

# A case script changes the database in this session only
if {[info exists ::env(PINOUT_EDIT)] && $::env(PINOUT_EDIT) ne ""} {
  source $::env(PINOUT_EDIT)
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# PAD PLAN
set plan_signals(west) {}
foreach bus {fe_cell_re fe_cell_im} {
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend plan_signals(west) "$bus\[$bit\]"
  }
}
set plan_signals(south) {fe_clk fe_valid fe_symbol fe_frame fe_hold}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend plan_signals(south) "fe_res_data\[$bit\]"
}
lappend plan_signals(south) fe_res_valid fe_res_last
set plan_signals(east) [list core_clk rst_n irq ring_clk ring_sdi ring_sdo ring_load \
  tap_tck tap_tms tap_tdi tap_tdo tap_trst_n test_mode scan_en]
set plan_signals(north) {}
set plan_supplies(west) {VDD 2 VSS 2 IOVDD 1 IOVSS 1}
set plan_supplies(south) {VDD 1 VSS 1 IOVDD 3 IOVSS 3}
set plan_supplies(east) {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
set plan_supplies(north) {VDD 2 VSS 2 IOVDD 0 IOVSS 0}
set plan_pads {west 26 south 31 east 18 north 4}

# Front-end outputs drive 10 pF through the 30 mA pad
proc plan_cell {port direction} {
  if {$direction eq "in"} {
    return sg13g2_IOPadIn
  }
  if {[string match fe_* $port]} {
    return sg13g2_IOPadOut30mA
  }
  return sg13g2_IOPadOut16mA
}

# PADS
set die_size [um [[$block getDieArea] xMax]]

proc pad_edge {inst} {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list $x west $y south [expr {$::die_size - $x}] east [expr {$::die_size - $y}] north]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}

# Pads are numbered counter-clockwise from the northern end of the west edge
proc pad_key {inst} {
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  switch [pad_edge $inst] {
    west {return [list 0 [expr {-$y}]]}
    south {return [list 1 $x]}
    east {return [list 2 $y]}
    north {return [list 3 [expr {-$x}]]}
  }
}

set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [list {*}[pad_key $inst] $inst]
  }
}
set pads [lmap item [lsort -integer -index 0 [lsort -real -index 1 $pads]] {lindex $item 2}]

# place_bondpad names each bond pad after its pad cell. A pad's name is the
# port on its bond pad's net.
set rows {}
set number 0
foreach inst $pads {
  incr number
  set cell [[$inst getMaster] getName]
  set edge [pad_edge $inst]
  set bond [$block findInst "IO_BOND_[$inst getName]"]
  if {$bond eq "NULL"} {
    fail "pad [$inst getName] has no bond pad"
    continue
  }
  set box [$bond getBBox]
  set pad_box [$inst getBBox]
  if {[$box xMin] > [$pad_box xMax] || [$pad_box xMin] > [$box xMax] ||
      [$box yMin] > [$pad_box yMax] || [$pad_box yMin] > [$box yMax]} {
    fail "bond pad [$bond getName] does not touch its pad cell"
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set port [lindex [[[$bond findITerm pad] getNet] getBTerms] 0]
  set name [$port getName]
  set drive ""
  regexp {Out([0-9]+)mA$} $cell -> drive
  if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $cell -> kind]} {
    if {[string toupper $kind] ne $name} {
      fail "supply pad [$inst getName] ($cell) is bonded to $name"
    }
    set direction [expr {[$port getSigType] eq "POWER" ? "power" : "ground"}]
    set domain [expr {$name in {VDD VSS} ? "core" : "I/O"}]
  } else {
    set direction [expr {[$port getIoType] eq "INPUT" ? "in" : "out"}]
    set domain "I/O"
    if {$cell ne [plan_cell $name $direction]} {
      fail "$name uses $cell, not [plan_cell $name $direction]"
    }
  }
  lappend rows [dict create number $number name $name edge $edge x $x y $y direction $direction \
    cell $cell drive [expr {$drive eq "" ? "" : "$drive mA"}] domain $domain inst $inst]
}

# PLAN CHECK
# Signal pads on their edges in the plan's order from the south-west, the
# supply pads counted by edge
if {[llength $rows] != 79} {
  fail "[llength $rows] pads, not 79"
}
foreach {edge count} $plan_pads {
  set on_edge [lmap row $rows {expr {[dict get $row edge] eq $edge ? $row : [continue]}}]
  if {[llength $on_edge] != $count} {
    fail "$edge edge has [llength $on_edge] pads, not $count"
  }
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set on_edge [lmap item [lsort -real -index 0 [lmap row $on_edge {list [dict get $row $axis] $row}]] {lindex $item 1}]
  set signals [lmap row $on_edge {expr {[dict get $row direction] in {in out} ? [dict get $row name] : [continue]}}]
  if {$signals ne $plan_signals($edge)} {
    fail "$edge edge signal pads are {$signals}, not {$plan_signals($edge)}"
  }
  foreach {supply planned} $plan_supplies($edge) {
    set found [llength [lmap row $on_edge {expr {[dict get $row name] eq $supply ? 1 : [continue]}}]]
    if {$found != $planned} {
      fail "$edge edge has $found $supply pads, not $planned"
    }
  }
  if {$edge eq "west"} {
    set data_end [tcl::mathfunc::max 0 {*}[lmap row $on_edge {expr {[dict get $row direction] eq "in" ? [dict get $row y] : [continue]}}]]
    if {$data_end > 2 * $die_size / 3} {
      fail [format "cell data pads reach %.1f um, beyond the southern two thirds of the west edge" $data_end]
    }
  }
  if {$edge eq "south"} {
    set last_signal [tcl::mathfunc::max 0 {*}[lmap row $on_edge {expr {[dict get $row direction] in {in out} ? [dict get $row x] : [continue]}}]]
    set first_supply [tcl::mathfunc::min $die_size {*}[lmap row $on_edge {expr {[dict get $row direction] in {in out} ? [continue] : [dict get $row x]}}]]
    if {$last_signal > $first_supply} {
      fail "south signal pads are not all west of the south supply pads"
    }
  }
}

# SCAN CHAINS
# Chain c starts at scan input c and leaves through the scan-out multiplexer
# at fe_res_data[c]. Buffers, delay cells and inverters pass a chain on.
proc pass_on {inst} {
  if {[regexp {^sg13g2_(buf|dlygate4sd[0-9]|inv)_} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}

proc scan_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set next [pass_on $inst]
    if {$next ne "NULL"} {
      lappend found {*}[scan_pins $next]
    } elseif {([string match sg13g2_sdf* $master] && $pin eq "SCD") ||
              ([string match sg13g2_dllrq* $master] && $pin eq "D") ||
              ([string match g_scan_out* [$inst getName]] && $pin eq "A1")} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_port {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set next [pass_on $inst]
    if {$next ne "NULL"} {
      set port [output_port $next]
      if {$port ne ""} {
        return $port
      }
    } elseif {[string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} {
      return [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
    }
  }
  return ""
}

# Scan inputs 0 to 15 are fe_cell_re[9:0] and fe_cell_im[5:0]
set scan_inputs [lrange $plan_signals(west) 0 15]
set flop_total 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flop_total
  }
}

set chains {}
for {set c 0} {$c < 16} {incr c} {
  set scan_in [lindex $scan_inputs $c]
  set net NULL
  foreach iterm [[[$block findBTerm $scan_in] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
      set net [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  set flops 0
  set lockups 0
  set scan_out ""
  while {$net ne "NULL"} {
    set sinks [scan_pins $net]
    if {[llength $sinks] != 1} {
      fail "chain $c: [llength $sinks] scan pins on net [$net getName]"
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {[string match g_scan_out* [$inst getName]]} {
      set scan_out [output_port [[$inst findITerm X] getNet]]
      break
    }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr flops
    } else {
      incr lockups
    }
    if {$flops > $flop_total} {
      fail "chain $c does not end"
      break
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$scan_out ne "fe_res_data\[$c\]"} {
    fail "chain $c from $scan_in leaves at '$scan_out', not fe_res_data\[$c\]"
  }
  set role(shift,$scan_in) "scan in $c"
  set role(shift,$scan_out) "scan out $c"
  lappend chains [list $c $scan_in $scan_out $flops $lockups]
}

# TEST ROLES
# Levels and clocks of the specification's mode table, and the TAP that runs
# BIST. The scan roles come from the chains above.
foreach {mode test_mode scan_en} {shift 1 1 capture 1 0 bist 0 0 tap 0 0} {
  set role($mode,test_mode) $test_mode
  set role($mode,scan_en) $scan_en
  foreach clock {core_clk fe_clk ring_clk tap_tck} {
    set role($mode,$clock) [expr {$mode eq "shift" ? "clock, 40 ns" : "clock"}]
  }
}
foreach mode {shift capture} {
  set role($mode,rst_n) 1
  set role($mode,tap_trst_n) 1
}
foreach mode {bist tap} {
  foreach {port function} {tap_tck TCK tap_tms TMS tap_tdi TDI tap_tdo TDO tap_trst_n TRST} {
    set role($mode,$port) $function
  }
}

if {$failures} {
  puts "PINOUT: $failures disagreements with the pad plan, no pinout written"
  exit 1
}

# DOCUMENT
# A simple reStructuredText table: header and rows as lists of cells
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat %- $width s}] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set pad_rows {}
foreach row $rows {
  set name [dict get $row name]
  set cells [list [dict get $row number] "``$name``" [dict get $row edge] \
    [format %.1f [dict get $row x]] [format %.1f [dict get $row y]] \
    [dict get $row direction] [dict get $row cell] [dict get $row drive] [dict get $row domain]]
  foreach mode {shift capture bist tap} {
    lappend cells [expr {[info exists role($mode,$name)] ? $role($mode,$name) : ""}]
  }
  lappend pad_rows $cells
}
set chain_rows [lmap chain $chains {
  lassign $chain c scan_in scan_out flops lockups
  list $c "``$scan_in``" "``$scan_out``" $flops $lockups
}]

proc pads_named {name} {
  return [llength [lmap row $::rows {expr {[dict get $row name] eq $name ? 1 : [continue]}}]]
}
set signal_count [llength [lmap row $rows {expr {[dict get $row direction] in {in out} ? 1 : [continue]}}]]

set out_file $::env(PINOUT_OUT)
set file [open $out_file w]
puts $file ".. Generated by flow/pinout.tcl from the routed database. Change the script"
puts $file "   or the layout and run make pinout, rather than editing this file."
puts $file ""
puts $file "Crake-MER pinout"
puts $file "================"
puts $file ""
puts $file [format "The die is %.2f um square and has %d pads: %d signal pads, %d core VDD, %d\ncore VSS, %d IOVDD and %d IOVSS." \
  $die_size [llength $rows] $signal_count [pads_named VDD] [pads_named VSS] [pads_named IOVDD] [pads_named IOVSS]]
puts $file "Pads are numbered counter-clockwise from the northern end of the west edge."
puts $file "Positions are bond pad centres in micrometres from the south-west corner of"
puts $file "the die. Signal pads switch between IOVSS and IOVDD (3.3 V), and the core"
puts $file "runs between VSS and VDD (1.2 V)."
puts $file ""
puts $file "Pads"
puts $file "----"
puts $file ""
puts $file "The last four columns give each pin's role in the test modes, where a 0 or 1"
puts $file "is the level at which the pin is held. In shift all four clocks run at 40 ns,"
puts $file "each from its own pad. With ``test_mode`` high, ``rst_n`` reaches the reset of"
puts $file "every flop directly, past the reset synchronizers, so it is held high through"
puts $file "the scan test. BIST is started and read through the TAP."
puts $file ""
puts $file [table {Pad Name Edge X Y Direction Cell Drive Domain Shift Capture BIST TAP} $pad_rows]
puts $file ""
puts $file "Scan chains"
puts $file "-----------"
puts $file ""
puts $file "Each chain runs from its scan input to the output pad of the same number,"
puts $file "where a multiplexer selects the chain while ``test_mode`` and ``scan_en`` are"
puts $file "both high. A lockup latch is placed wherever a chain changes clock domain."
puts $file ""
puts $file [table {Chain {Scan in} {Scan out} Flops {Lockup latches}} $chain_rows]
close $file

puts "PINOUT: [llength $rows] pads, [llength $chains] chains of [join [lsort -unique -integer [lmap chain $chains {lindex $chain 3}]] {, }] flops, written to $out_file"
