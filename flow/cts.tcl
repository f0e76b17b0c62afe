set checkpoint 4_place.odb
source [file dirname [info script]]/open.tcl
read_sdc $::env(FLOW_SDC)
source [file dirname [info script]]/link_resets.tcl
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and clocks them well before
# the flops. A_CLK and A_BIST_CLK leave the clock net here and join the
# register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock pins too. Clock nets are routed on
# Metal4 and above, at a third of the lower layers' resistance, and buffer
# delay then outweighs wire delay, so trunks get a repeater only every 800 um.
# At the stock spacing the tree from the south-east core_clk pad took 4.8 ns.
set_wire_rc -clock -layers {Metal4 Metal5}
repair_clock_inverters
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 800
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 800

# SRAM CLOCK BRANCHES
# The read access takes 7.3 ns of the 9.943 ns cycle at the slow corner, so a
# macro's clock starts ahead of its read-data registers: its buffer hangs from
# a net of the register tree within 1200 um that has a load to spare, the
# latest one that arrives 0.6 ns before the earliest of those registers.
proc read_data_clocks {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set clock [$inst findITerm CLK]
      if {$inst ne $macro && $clock ne "NULL"} {
        lappend pins $clock
      }
    }
  }
  return $pins
}

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc tree_source {macro limit} {
  lassign [[$macro findITerm A_CLK] getAvgXY] found x y
  set source NULL
  set latest -1
  set soonest 1e9
  foreach net $::register_tree {
    lassign [[$net getFirstOutput] getAvgXY] found net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) > 1200000 || [llength [$net getITerms]] > 8} {
      continue
    }
    set time [arrival [$net getFirstOutput]]
    if {$time <= $limit && $time > $latest} {
      set source $net
      set latest $time
    }
    if {$source eq "NULL" && $time < $soonest} {
      set fallback $net
      set soonest $time
    }
  }
  return [expr {$source eq "NULL" ? $fallback : $source}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_tree {}
foreach net [$block getNets] {
  if {[string match clknet_*core_clk_core_regs [$net getName]]} {
    lappend register_tree $net
  }
}
foreach macro $macros {
  set earliest([$macro getName]) [tcl::mathfunc::min {*}[lmap pin [read_data_clocks $macro] {arrival $pin}]]
  set source [tree_source $macro [expr {$earliest([$macro getName]) - 0.6}]]
  foreach pin {A_CLK A_BIST_CLK} {
    [$macro findITerm $pin] connect $source
  }
}
estimate_parasitics -placement

# Each branch has two buffers: a feed buffer beside the driver of the tapped
# net, so that the net's own registers see only a short stub, and a buffer at
# the macro. The wire between them is the branch's own.
proc driver_location {net} {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

set branch 0
foreach macro $macros {
  set name [$macro getName]
  set source [[$macro findITerm A_CLK] getNet]
  lassign [[$macro findITerm A_CLK] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$source getName] \
    -load_pins [list $name/A_CLK $name/A_BIST_CLK] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clkbuf_sram_$branch -net_name clknet_sram_$branch
  # insert_buffer may append a number to the names, so the buffers are found
  # by their connections.
  set at_macro [[[[$macro findITerm A_CLK] getNet] getFirstOutput] getInst]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$source getName] \
    -load_pins [list [$at_macro getName]/A] -location [driver_location $source] \
    -buffer_name clkbuf_sram_feed_$branch -net_name clknet_sram_feed_$branch
  set feed($name) [[[[$at_macro findITerm A] getNet] getFirstOutput] getInst]
  incr branch
}
estimate_parasitics -placement

# Then each macro's clock moves to balance its two sides: the worst setup
# slack of the paths into its inputs and of those from A_DOUT. A later clock
# gives the first the same time that it takes from the second. The read side
# keeps 0.3 ns, since its access time is fixed and no repair can mend it.
proc side_slacks {macro} {
  set name [$macro getName]
  set into 1e9
  set from 1e9
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $pin_name in {A_CLK A_BIST_CLK}} {
      continue
    }
    set slack [get_property [get_pins $name/$pin_name] slack_max]
    if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e6} {
      continue
    }
    if {[string match A_DOUT* $pin_name]} {
      set from [expr {min($from, $slack)}]
    } elseif {[$iterm isInputSignal]} {
      set into [expr {min($into, $slack)}]
    }
  }
  return [list $into $from]
}

foreach macro $macros {
  set name [$macro getName]
  set input [$feed($name) findITerm A]
  for {set move 0} {$move < 4} {incr move} {
    lassign [side_slacks $macro] into from
    set shift [expr {($from - $into) / 2.0}]
    if {$shift > 0} {
      set shift [expr {min($shift, $from - 0.3)}]
    }
    puts [format "SRAM %s move %d clock %.3f ns, slack into %.3f from %.3f, shift %.3f" $name $move \
      [arrival [$macro findITerm A_CLK]] $into $from $shift]
    if {abs($shift) < 0.1} {
      break
    }
    set old_source [$input getNet]
    set source [tree_source $macro [expr {[arrival [$old_source getFirstOutput]] + $shift}]]
    if {$source eq $old_source} {
      break
    }
    set old_location [driver_location [[$feed($name) findITerm X] getNet]]
    $input disconnect
    $input connect $source
    $feed($name) setLocation {*}[lmap v [driver_location $source] {expr {round($v * 1000)}}]
    estimate_parasitics -placement
    lassign [side_slacks $macro] new_into new_from
    if {min($new_into, $new_from) < min($into, $from)} {
      $input disconnect
      $input connect $old_source
      $feed($name) setLocation {*}[lmap v $old_location {expr {round($v * 1000)}}]
      estimate_parasitics -placement
      break
    }
  }
  lassign [side_slacks $macro] into from
  puts [format "SRAM %s clock %.3f ns, earliest read-data register %.3f ns, slack into %.3f from %.3f" $name \
    [arrival [$macro findITerm A_CLK]] $earliest($name) $into $from]
}

detailed_placement
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder roots the clock gates' own tree at the pad, beside the
# register tree, and the gated registers arrive well before the rest. Buffers
# ahead of that root delay every gate alike until the two means agree.
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc gated_clocks {net} {
  set pins {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pins {*}[gated_clocks [[$inst findITerm X] getNet]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend pins $load
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated {*}[gated_clocks [[$inst findITerm GCLK] getNet]]
    set gate $inst
  }
}
set gated_insts [lmap pin $gated {$pin getInst}]
set free {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getInst] ni $gated_insts} {
    lappend free $iterm
  }
}

# The root is the highest buffer above a gate that the free registers do not
# share.
set shared {}
set net [[lindex $free 0] getNet]
while {$net ne "NULL"} {
  lappend shared $net
  set net [parent_net $net]
}
set net [[$gate findITerm CLK] getNet]
while {[set above [parent_net $net]] ne "NULL" && $above ni $shared} {
  set net $above
}
set root_buffer [[$net getFirstOutput] getInst]
for {set delay 0} {$delay < 8} {incr delay} {
  set lag [expr {[mean [lmap pin $free {arrival $pin}]] - [mean [lmap pin $gated {arrival $pin}]]}]
  puts [format "GATED %d delay buffers, gated registers %.3f ns ahead" $delay $lag]
  if {$lag < 0.15} {
    break
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$root_buffer findITerm A] getNet] getName] \
    -load_pins [list [$root_buffer getName]/A] -buffer_name clkbuf_gate_delay_$delay -net_name clknet_gate_delay_$delay
  set root_buffer [[[[$root_buffer findITerm A] getNet] getFirstOutput] getInst]
  estimate_parasitics -placement
}

# FANOUT OF THE CLOCK NETS
# The tree builder leaves the roots of the small trees (ring, TAP, one gated
# branch) driving up to 32 sinks. Every load of such a net moves behind a new
# buffer, eight at most to a buffer and grouped by position, so all of them
# gain the same delay.
set split 0
foreach net [$block getNets] {
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  if {[$net getSigType] ne "CLOCK" || [llength $loads] <= 8} {
    continue
  }
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set placed [lsort -integer -index 0 $placed]
  set groups [expr {([llength $placed] + 7) / 8}]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / 1000.0}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [lmap load $group {lindex $load 2}] \
      -location [list $x $y] -buffer_name clkbuf_split_$split -net_name clknet_split_$split
    incr split
  }
}
detailed_placement

# LONG CLOCK STUBS
# The tree builder hangs a few registers straight on an upper net of the tree,
# up to 700 um from its driver, where their clock pins see 0.4 ns of slew at
# the slow corner against sign-off's 150 ps at typical. Such loads, above
# 0.18 ns at slow, move behind a buffer of their own beside them, eight at
# most to a buffer and grouped by position.
estimate_parasitics -placement
set stub 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[get_property [get_pins $name] slew_max] > 0.18} {
      lassign [$iterm getAvgXY] found x y
      lappend far [list $x $y $name]
    }
  }
  set far [lsort -integer -index 0 $far]
  for {set first 0} {$first < [llength $far]} {incr first 8} {
    set group [lrange $far $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / 1000.0}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [lmap load $group {lindex $load 2}] \
      -location [list $x $y] -buffer_name clkbuf_stub_$stub -net_name clknet_stub_$stub
    incr stub
  }
}
puts "CTS $stub buffers on long clock stubs"
detailed_placement

# TIMING AFTER THE TREE
# The constraints are read again with the tree built. Setup is repaired in
# mission mode, hold on the mode-free constraints, so that the scan shift and
# the test-mode reset paths get their hold buffers too.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3 > $report_dir/cts_latency.txt
foreach corner {slow fast} {
  puts [format "CTS %s before repair wns %.3f tns %.3f hold %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

# SETUP AND HOLD REPAIR
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
unset_case_analysis [get_ports {test_mode scan_en}]
unset_path_exceptions -hold -to [get_pins */SCD]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.2 -max_buffer_percent 10 -verbose
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
detailed_placement
check_placement

# REPORTS
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $report_dir/cts_timing.txt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -corner slow -path_delay min -group_path_count 10 -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 >> $report
report_clock_latency -digits 3 >> $report
set summary [open $report_dir/cts.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s wns_ns %.3f tns_ns %.3f hold_ns %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set clock_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  } elseif {[string match clk* [$inst getName]] || [string match *_sram_* [$inst getName]]} {
    incr clock_count
  }
}
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "clock_buffers %d" $clock_count]
puts $summary [format "hold_buffers %d area_um2 %.0f share_pct %.2f" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
close $summary
puts [exec cat $report_dir/cts.txt]

write_db $build_dir/5_cts.odb
