read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# CORE AND UTILIZATION
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $width $height [um [$die dx]] [um [$die dy]]]
puts [format "utilization %.1f%% (cells %.3f mm2, macros %.3f mm2)" $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]
if {abs($width - $height) > 0.001} {
  fail "core is not square"
}
# Clock tree and repair add a few points after global placement
if {abs($utilization - 52) > 4} {
  fail [format "utilization %.1f%% is not near 52%%" $utilization]
}

# PAD RING
proc port_pad {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $port"
}

proc pad_side {inst} {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set size [um [$::die xMax]]
  set distances [list $x w $y s [expr {$size - $x}] e [expr {$size - $y}] n]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}

# Position along the edge, counted from the south-west end
proc pad_position {inst} {
  set box [$inst getBBox]
  if {[pad_side $inst] in {w e}} {
    return [um [$box yMin]]
  }
  return [um [$box xMin]]
}

set expected(w) {}
foreach bus {fe_cell_re fe_cell_im} {
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend expected(w) "$bus\[$bit\]"
  }
}
set expected(s) {fe_clk fe_valid fe_symbol fe_frame fe_hold}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend expected(s) "fe_res_data\[$bit\]"
}
lappend expected(s) fe_res_valid fe_res_last
set expected(e) {core_clk rst_n irq ring_clk ring_sdi ring_sdo ring_load tap_tck tap_tms tap_tdi tap_tdo tap_trst_n test_mode scan_en}
set expected(n) {}
set supplies(w) {Vdd 2 Vss 2 IOVdd 1 IOVss 1}
set supplies(s) {Vdd 1 Vss 1 IOVdd 3 IOVss 3}
set supplies(e) {Vdd 1 Vss 1 IOVdd 1 IOVss 1}
set supplies(n) {Vdd 2 Vss 2 IOVdd 0 IOVss 0}

set signal_pads {}
foreach side {w s e n} {
  set found {}
  foreach port $expected($side) {
    set inst [port_pad $port]
    lappend signal_pads $inst
    if {[pad_side $inst] ne $side} {
      fail "pad of $port is on edge [pad_side $inst], not $side"
    }
    lappend found [list [pad_position $inst] $port]
  }
  set order [lmap item [lsort -real -index 0 $found] {lindex $item 1}]
  if {$order ne $expected($side)} {
    fail "signal pads on edge $side are out of order: $order"
  }
  array unset count
  set supply_positions {}
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$inst getMaster] getName] -> kind] && [pad_side $inst] eq $side} {
      incr count($kind)
      lappend supply_positions [pad_position $inst]
    }
  }
  set counts {}
  foreach {kind number} $supplies($side) {
    set have [expr {[info exists count($kind)] ? $count($kind) : 0}]
    lappend counts "$kind $have"
    if {$have != $number} {
      fail "edge $side has $have $kind pads, not $number"
    }
  }
  puts "edge $side: [llength $expected($side)] signal pads in order, supplies [join $counts {, }]"
  if {$side eq "w"} {
    set data_end [tcl::mathfunc::max {*}[lmap item $found {expr {[lindex $item 0] + 80}}]]
    set limit [expr {$core_y0 + 2 * $height / 3}]
    puts [format "  cell data pads end at %.1f um, southern two thirds end at %.1f um" $data_end $limit]
    if {$data_end > $limit} {
      fail "cell data pads reach beyond the southern two thirds of the west edge"
    }
  }
  if {$side eq "s"} {
    set last_signal [tcl::mathfunc::max {*}[lmap item $found {lindex $item 0}]]
    if {$last_signal > [tcl::mathfunc::min {*}$supply_positions]} {
      fail "south signal pads are not all west of the south supply pads"
    }
  }
}

# PAD KEEP-OUT
# No macro may come within 100 um of the stretch of core edge that faces a
# signal pad.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set nearest 1e9
set nearest_pair ""
foreach pad $signal_pads {
  set side [pad_side $pad]
  set box [$pad getBBox]
  if {$side in {w e}} {
    set low [expr {max([um [$box yMin]], $core_y0)}]
    set high [expr {min([um [$box yMax]], $core_y1)}]
  } else {
    set low [expr {max([um [$box xMin]], $core_x0)}]
    set high [expr {min([um [$box xMax]], $core_x1)}]
  }
  if {$low >= $high} {
    continue
  }
  foreach macro $macros {
    set m [$macro getBBox]
    switch $side {
      w {set depth [expr {[um [$m xMin]] - $core_x0}]; set from [um [$m yMin]]; set to [um [$m yMax]]}
      e {set depth [expr {$core_x1 - [um [$m xMax]]}]; set from [um [$m yMin]]; set to [um [$m yMax]]}
      s {set depth [expr {[um [$m yMin]] - $core_y0}]; set from [um [$m xMin]]; set to [um [$m xMax]]}
      n {set depth [expr {$core_y1 - [um [$m yMax]]}]; set from [um [$m xMin]]; set to [um [$m xMax]]}
    }
    set along [expr {max(0, max($from - $high, $low - $to))}]
    set distance [expr {hypot($depth, $along)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_pair "[$macro getName] and [$pad getName]"
    }
    if {$distance < 100} {
      fail [format "%s is %.1f um from the core edge facing %s" [$macro getName] $distance [$pad getName]]
    }
  }
}
puts [format "pad keep-out: nearest macro %.1f um (%s)" $nearest $nearest_pair]

# MACRO STRIPS
# The side of a macro on which its signal pins lie, after its orientation
proc pin_side {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set number 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set box [lindex $shape 1]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr number
    }
  }
  set box [$inst getBBox]
  set dx [expr {($sum_x / $number - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX]}]
  set dy [expr {($sum_y / $number - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY]}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

proc find_macro {pattern} {
  set found [lmap inst $::macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

set strips {
  north south {u_ti.u_cell*0*.u_sram.u_macro u_ti.u_cell*1*.u_sram.u_macro u_ti.u_cell*2*.u_sram.u_macro}
  second north {u_ti.u_cell*3*.u_sram.u_macro u_ti.u_pilot*0*.u_sram.u_macro u_ti.u_pilot*1*.u_sram.u_macro}
  third south {u_acc.u_chan*0*.u_sram.u_macro u_acc.u_chan*1*.u_sram.u_macro u_acc.u_err*0*.u_sram.u_macro}
  fourth north {u_acc.u_err*1*.u_sram.u_macro u_acc.u_err*2*.u_sram.u_macro u_acc.u_err*3*.u_sram.u_macro}
}
foreach {strip facing patterns} $strips {
  set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap pattern $patterns {find_macro $pattern}]]
  set boxes [lmap inst $insts {$inst getBBox}]
  set bottom($strip) [um [[lindex $boxes 0] yMin]]
  set top($strip) [um [[lindex $boxes 0] yMax]]
  set west($strip) [um [[lindex $boxes 0] xMin]]
  set east($strip) [um [[lindex $boxes end] xMax]]
  set gaps {}
  for {set k 0} {$k < [llength $insts]} {incr k} {
    set inst [lindex $insts $k]
    set box [lindex $boxes $k]
    if {[pin_side $inst] ne $facing} {
      fail "[$inst getName] has its pins facing [pin_side $inst], not $facing"
    }
    if {[um [$box yMin]] != $bottom($strip)} {
      fail "[$inst getName] is not aligned with its strip"
    }
    if {$k > 0} {
      set gap [expr {[um [$box xMin]] - [um [[lindex $boxes [expr {$k - 1}]] xMax]]}]
      lappend gaps [format %.1f $gap]
      if {$gap < 59.995} {
        fail "[$inst getName] is [format %.1f $gap] um from its neighbour"
      }
    }
  }
  puts [format "strip %s: pins %s, x %.1f to %.1f, y %.1f to %.1f, gaps %s um" \
    $strip $facing $west($strip) $east($strip) $bottom($strip) $top($strip) [join $gaps {, }]]
}
if {!($bottom(north) > $top(second) && $bottom(second) > $top(third) && $bottom(third) > $top(fourth))} {
  fail "strips are not stacked north to south"
}
if {abs($top(north) - $core_y1) > 0.5} {
  fail "north strip is not flush with the north core edge"
}
if {abs($east(second) - $core_x1) > 0.5} {
  fail "second strip is not flush with the east core edge"
}
if {$bottom(fourth) - $core_y0 < 150} {
  fail "fourth strip is less than 150 um above the south core edge"
}
puts [format "bands: south %.1f, accumulator %.1f, central %.1f, interpolator %.1f um; west column %.1f um" \
  [expr {$bottom(fourth) - $core_y0}] [expr {$bottom(third) - $top(fourth)}] \
  [expr {$bottom(second) - $top(third)}] [expr {$bottom(north) - $top(second)}] [expr {$west(second) - $core_x0}]]

set level [find_macro u_eq.u_level.u_macro]
set class [find_macro u_fe.u_class.u_macro]
if {[um [[$level getBBox] yMin]] < $top(third) || [um [[$level getBBox] yMax]] > $bottom(second)} {
  fail "level table is outside the central band"
}
if {[um [[$class getBBox] xMax]] > $west(fourth) || [um [[$class getBBox] yMax]] > $bottom(third)} {
  fail "class map is not west of the fourth strip in the south-west"
}
puts "level table pins [pin_side $level], class map pins [pin_side $class]"

# Halos: no row within 20 um of a macro
foreach macro $macros {
  set m [$macro getBBox]
  set inside 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$m xMax] + 19900 && [$m xMin] - 19900 < [$box xMax] && [$box yMin] < [$m yMax] + 19900 && [$m yMin] - 19900 < [$box yMax]} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside rows lie within the halo of [$macro getName]"
  }
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "signal routing layers $lowest to $highest"
if {$lowest ne "Metal2" || $highest ne "TopMetal1"} {
  fail "signals route on $lowest to $highest, not Metal2 to TopMetal1"
}

# SCAN CHAINS
proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {![info exists ::clock_of($net)]} {
    set ::clock_of($net) [clock_source $net]
  }
  return $::clock_of($net)
}

proc clock_source {net} {
  set edge rise
  while {$net ne "NULL"} {
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $driver] != 1} {
      break
    }
    set source [[lindex $driver 0] getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [list [[[$source findITerm pad] getNet] getName] $edge]
    } elseif {[regexp {^sg13g2_(inv|buf|dlygate)} $master -> kind]} {
      if {$kind eq "inv"} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [list unknown rise]
}

# The next scan element on a net, looking through buffers that repair added
proc scan_sink {net} {
  set nets [list $net]
  set found {}
  for {set k 0} {$k < [llength $nets]} {incr k} {
    set current [lindex $nets $k]
    set driver [lmap iterm [$current getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name [$inst getName]
      if {([string match sg13g2_sdf* $master] && $pin eq "SCD") ||
          ([string match scan_lockup* $name] && $pin eq "D") ||
          ([string match scan_rep* $name] && $pin eq "A") ||
          ([string match g_scan_out* $name] && $pin eq "A1")} {
        set from [center [[lindex $driver 0] getInst]]
        lappend found [list $inst [distance $from [center $inst]]]
      } elseif {([string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc port_net {port} {
  set pad [port_pad $port]
  return [[$pad findITerm p2c] getNet]
}

set scan_inputs {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend scan_inputs [port_net "fe_cell_re\[$bit\]"]
}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend scan_inputs [port_net "fe_cell_im\[$bit\]"]
}

set flop_count 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flop_count
  } elseif {[string match sg13g2_df* $master]} {
    # Spare flops (release 2.0) are non-scan masters named spare_*, on no
    # chain and no clock tree by design, for a later metal fix. Any other
    # non-scan flop is a flop that scan insertion missed.
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      fail "[$inst getName] is a non-scan flop ($master) outside the spare cells"
    }
  }
}
puts "scan: $spare_flops spare flops (spare_*, non-scan) left out of the chains by design"

# A scan net may not cross a macro: the time interpolator channel is reached
# only through the west column beside the second strip. Only a crossing more
# than 40 um deep counts, since a cell beside a macro may graze its corner.
proc crossed_macro {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  foreach macro $::macros {
    set box [$macro getBBox]
    set left [expr {[um [$box xMin]] + 40}]
    set right [expr {[um [$box xMax]] - 40}]
    set low [expr {[um [$box yMin]] + 40}]
    set high [expr {[um [$box yMax]] - 40}]
    set enter 0.0
    set leave 1.0
    foreach {start delta minimum maximum} [list $x0 [expr {$x1 - $x0}] $left $right $y0 [expr {$y1 - $y0}] $low $high] {
      if {$delta == 0} {
        if {$start < $minimum || $start > $maximum} {
          set leave -1.0
        }
        continue
      }
      set first [expr {($minimum - $start) / $delta}]
      set second [expr {($maximum - $start) / $delta}]
      set enter [expr {max($enter, min($first, $second))}]
      set leave [expr {min($leave, max($first, $second))}]
    }
    if {$enter <= $leave} {
      return [$macro getName]
    }
  }
  return ""
}

set lengths {}
set longest 0.0
set longest_at ""
set lockups 0
set total 0
set crossings 0
for {set c 0} {$c < 16} {incr c} {
  set net [lindex $scan_inputs $c]
  set from_point [center [port_pad [expr {$c < 10 ? "fe_cell_re\[$c\]" : "fe_cell_im\[[expr {$c - 10}]\]"}]]]
  set length 0
  set previous ""
  set lockup_since ""
  set last ""
  while {1} {
    set sinks [scan_sink $net]
    if {[llength $sinks] != 1} {
      fail "chain $c: [llength $sinks] scan sinks after [expr {$last eq "" ? "its input" : [$last getName]}]"
      break
    }
    lassign [lindex $sinks 0] inst hop
    if {$hop > $longest} {
      set longest $hop
      set longest_at "chain $c at [$inst getName]"
    }
    set macro [crossed_macro $from_point [center $inst]]
    if {$macro ne "" && [incr crossings] <= 10} {
      fail "chain $c crosses $macro on its way to [$inst getName]"
    }
    set from_point [center $inst]
    set name [$inst getName]
    if {[string match g_scan_out* $name]} {
      if {$name ne "g_scan_out\\\[$c\\\].u_mux"} {
        fail "chain $c ends on $name"
      }
      break
    } elseif {[string match scan_lockup* $name]} {
      set lockup_since $inst
      incr lockups
      set net [[$inst findITerm Q] getNet]
    } elseif {[string match scan_rep* $name]} {
      set net [[$inst findITerm X] getNet]
    } else {
      set domain [clock_domain $inst]
      if {$previous ne ""} {
        if {[lindex $domain 0] ne [lindex $previous 0] && $lockup_since eq ""} {
          fail "chain $c changes from [lindex $previous 0] to [lindex $domain 0] at $name without a lockup latch"
        }
        if {[lindex $previous 1] eq "rise" && [lindex $domain 1] eq "fall" && $lockup_since eq ""} {
          fail "chain $c passes from a rising to a falling edge at $name without a lockup latch"
        }
      }
      set previous $domain
      set lockup_since ""
      set last $inst
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    if {$length > $flop_count} {
      fail "chain $c does not end"
      break
    }
  }
  if {$last ne "" && [regexp {\.meta(\$|$)} [$last getName]]} {
    fail "chain $c ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr total $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set tallest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$tallest ? 100.0 * ($tallest - $shortest) / $tallest : 100}]
puts [format "scan: 16 chains of %d to %d flops (spread %.2f%%), %d of %d flops, %d lockup latches" \
  $shortest $tallest $spread $total $flop_count $lockups]
puts [format "scan: longest scan net %.1f um (%s), %d nets across a macro" $longest $longest_at $crossings]
if {$spread > 2.0} {
  fail "chain lengths differ by more than 2%"
}
if {$total != $flop_count} {
  fail "[expr {$flop_count - $total}] scan flops are on no chain"
}
if {$longest > 300} {
  fail "a scan net is longer than 300 um"
}
if {$crossings > 10} {
  fail "[expr {$crossings - 10}] more scan nets cross a macro"
}

if {$failures} {
  puts "FLOORPLAN CHECK: $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK: passed"
