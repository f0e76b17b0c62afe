set checkpoint 0_base.odb
source flow/eco_common.tcl
set out_name 1_insert
set report [open $report_dir/insert.txt w]

proc note {line} {
  puts "ECO $line"
  puts $::report $line
}

# HELPERS
proc point {x y} {
  return [list [expr {int($x)}] [expr {int($y)}]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gap {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach p $points {
    set x [expr {$x + [lindex $p 0]}]
    set y [expr {$y + [lindex $p 1]}]
  }
  return [point [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set eco_count 0
proc add_cell {master name where} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    error "no master $master"
  }
  if {$name eq ""} {
    set name "eco1_[incr ::eco_count]"
  }
  set inst [odb::dbInst_create $::block $master_object $name]
  if {$inst eq "NULL"} {
    error "cannot create instance $name"
  }
  $inst setLocation [expr {[lindex $where 0] - [$master_object getWidth] / 2}] \
    [expr {[lindex $where 1] - [$master_object getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set ::moved_cell($name) 1
  dict incr ::added_masters $master
  return $inst
}

proc add_net {{name ""}} {
  if {$name eq ""} {
    set name "eco1_net_[incr ::eco_count]"
  }
  return [odb::dbNet_create $::block $name]
}

proc output_net {inst pin {name ""}} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [add_net $name]
    $iterm connect $net
  }
  return $net
}

proc sinks {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc tie_value {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return ""
  }
  switch [[[$driver getInst] getMaster] getName] {
    sg13g2_tielo {return 0}
    sg13g2_tiehi {return 1}
  }
  return ""
}

proc pad_net {port} {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  error "no input pad on $port"
}

# The nets of a signal's buffer tree, from its root through non-inverting
# buffers and delay cells
proc buffer_tree {root} {
  set nets [list $root]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [sinks [lindex $nets $k]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

# Kit's fanout limit of 8, diodes counted
set fanout_limit 8
proc fanout {net} {
  return [llength [sinks $net]]
}

# Join pins to the nearest net of a buffer tree with room for them, or to a
# new buffer beside them on the nearest net with room for one. The tree is
# named by its variable, which gains the new buffer's net.
proc attach {pins tree_name} {
  upvar #0 $tree_name tree
  set here [centroid [lmap iterm $pins {pin_center $iterm}]]
  set best ""
  set spare_best ""
  foreach net $tree {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set distance [gap $here [pin_center $driver]]
    if {[fanout $net] + [llength $pins] <= $::fanout_limit && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
    if {[fanout $net] < $::fanout_limit && ($spare_best eq "" || $distance < $spare_distance)} {
      set spare_best $net
      set spare_distance $distance
    }
  }
  if {$best ne "" && $best_distance < 150 * $::dbu} {
    set net $best
  } elseif {$spare_best ne ""} {
    set buffer [add_cell sg13g2_buf_2 "" $here]
    [$buffer findITerm A] connect $spare_best
    set net [output_net $buffer X]
    lappend tree $net
  } else {
    error "no net with room in the tree of [[lindex $tree 0] getName]"
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  return $net
}

proc tie_cell {master where} {
  set tie [add_cell $master "" $where]
  return [output_net $tie [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
}

# CLOCK LEAVES
# Leaf nets of a clock's built tree: reached from its pad through buffers
# only, so that no clock gate is on the way, and driving flop clock pins
proc clock_leaves {port} {
  set leaves {}
  foreach net [buffer_tree [pad_net $port]] {
    foreach iterm [sinks $net] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc nearest_leaf {leaves where count} {
  set best ""
  foreach net $leaves {
    if {[fanout $net] + $count > $::fanout_limit} {
      continue
    }
    set distance [gap $where [pin_center [driver_of $net]]]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf with room for $count loads"
  }
  return $best
}

set core_leaves [clock_leaves core_clk]
set ring_leaves [clock_leaves ring_clk]
note "clock leaves: core_clk [llength $core_leaves], ring_clk [llength $ring_leaves]"

set test_mode_tree [buffer_tree [pad_net test_mode]]
set scan_mux [$block findInst "g_scan_out\\\[0\\\].u_mux"]
set scan_enable_tree [buffer_tree [[$scan_mux findITerm S] getNet]]

remove_fillers
begin_round

# OBSERVATION POINTS
# Taps in the order of the patched wrappers, from bit 0: enables, address,
# write data, the lower mask pin where the mask is driven, BIST controls,
# BIST address, the BIST data bit once, then the read enables and the upper
# mask pin, so that no tree holds a signal and its complement
proc macro_taps {macro} {
  regexp {1P_(\d+)x(\d+)_} [[$macro getMaster] getName] -> words width
  set address_bits [expr {$words == 1024 ? 10 : 8}]
  set tied 0
  for {set bit 0} {$bit < $width} {incr bit} {
    if {[tie_value [[$macro findITerm "A_BM\[$bit\]"] getNet]] ne ""} {
      incr tied
    }
  }
  if {$tied != 0 && $tied != $width} {
    error "[$macro getName]: $tied of $width mask pins tied"
  }
  set mask [expr {$tied == 0}]
  set pins {A_MEN A_WEN}
  for {set bit 0} {$bit < $address_bits} {incr bit} {
    lappend pins "A_ADDR\[$bit\]"
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "A_DIN\[$bit\]"
  }
  if {$mask} {
    lappend pins "A_BM\[0\]"
  }
  lappend pins A_BIST_EN A_BIST_MEN A_BIST_WEN
  for {set bit 0} {$bit < $address_bits} {incr bit} {
    lappend pins "A_BIST_ADDR\[$bit\]"
  }
  lappend pins "A_BIST_DIN\[0\]" A_REN A_BIST_REN
  if {$mask} {
    lappend pins "A_BM\[[expr {$width / 2}]\]"
  }
  return [lmap pin $pins {
    set iterm [$macro findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$macro getName] has no pin $pin"
    }
    set iterm
  }]
}

# Cells of the test logic stand in a band outside the macro's pin edge, clear
# of its halo
proc band_y {macro offset_um} {
  set box [$macro getBBox]
  set pin [pin_center [$macro findITerm A_MEN]]
  if {abs([lindex $pin 1] - [$box yMin]) < abs([lindex $pin 1] - [$box yMax])} {
    return [expr {[$box yMin] - $offset_um * $::dbu}]
  }
  return [expr {[$box yMax] + $offset_um * $::dbu}]
}

# XOR tree over nets into one net, leaves beside their taps
proc xor_tree {nets points y invert} {
  if {[llength $nets] == 1 && !$invert} {
    return [lindex $nets 0]
  }
  while {[llength $nets] > 1} {
    set next_nets {}
    set next_points {}
    for {set k 0} {$k + 1 < [llength $nets]} {incr k 2} {
      set last [expr {[llength $nets] == 2 && $invert}]
      set where [point [lindex [centroid [lrange $points $k [expr {$k + 1}]]] 0] $y]
      set gate [add_cell [expr {$last ? "sg13g2_xnor2_1" : "sg13g2_xor2_1"}] "" $where]
      [$gate findITerm A] connect [lindex $nets $k]
      [$gate findITerm B] connect [lindex $nets [expr {$k + 1}]]
      lappend next_nets [output_net $gate [expr {$last ? "Y" : "X"}]]
      lappend next_points $where
    }
    if {[llength $nets] % 2} {
      lappend next_nets [lindex $nets end]
      lappend next_points [lindex $points end]
    }
    set nets $next_nets
    set points $next_points
  }
  if {$invert && [llength $::last_tree_inputs] == 1} {
    set gate [add_cell sg13g2_inv_1 "" [point [lindex $points 0 0] $y]]
    [$gate findITerm A] connect [lindex $nets 0]
    return [output_net $gate Y]
  }
  return [lindex $nets 0]
}

set observe_flops {}
set taps_total 0
set tied_taps 0
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]]
foreach macro $macros {
  set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
  set taps [macro_taps $macro]
  set tree_y [band_y $macro 30]
  set flop_y [band_y $macro 40]
  set trees [expr {([llength $taps] + 15) / 16}]
  set flops {}
  for {set tree 0} {$tree < $trees} {incr tree} {
    set nets {}
    set points {}
    set invert 0
    foreach iterm [lrange $taps [expr {16 * $tree}] [expr {16 * $tree + 15}]] {
      set net [$iterm getNet]
      set value [tie_value $net]
      if {$value ne ""} {
        set invert [expr {$invert ^ $value}]
        incr tied_taps
        continue
      }
      lappend nets $net
      lappend points [pin_center $iterm]
      incr taps_total
    }
    if {[llength $nets] == 0} {
      error "$wrapper tree $tree has only tied taps"
    }
    set ::last_tree_inputs $nets
    set data [xor_tree $nets $points $tree_y $invert]
    set where [point [lindex [centroid $points] 0] $flop_y]
    set flop [add_cell sg13g2_sdfrbpq_1 "$wrapper.observe\\\[$tree\\\]\$_DFF_P_" $where]
    [$flop findITerm D] connect $data
    lappend flops $flop
  }

  # One clock gate a wrapper, open in test mode only
  set flop_points [lmap flop $flops {inst_point $flop}]
  set gate_point [point [lindex [centroid $flop_points] 0] [band_y $macro 50]]
  set gate [add_cell sg13g2_slgcp_1 "$wrapper.u_observe_gate.u_cell" $gate_point]
  [$gate findITerm CLK] connect [nearest_leaf $core_leaves $gate_point 1]
  attach [list [$gate findITerm GATE]] test_mode_tree
  [$gate findITerm SCE] connect [tie_cell sg13g2_tielo $gate_point]
  set gated [add_net "$wrapper.observe_clk"]
  [$gate findITerm GCLK] connect $gated
  set reset_net [tie_cell sg13g2_tiehi $gate_point]
  foreach flop $flops {
    [$flop findITerm CLK] connect $gated
    [$flop findITerm RESET_B] connect $reset_net
  }
  attach [lmap flop $flops {$flop findITerm SCE}] scan_enable_tree
  lappend observe_flops {*}$flops
  note "$wrapper: [llength $taps] taps, $trees observation flops, gate on [[[$gate findITerm CLK] getNet] getName]"
}
note "observation taps $taps_total ([expr {$taps_total + $tied_taps}] with $tied_taps tied pins skipped), flops [llength $observe_flops]"

# RESET REQUESTS
# Synthesis folded the request gates into the synchronizers' reset muxes, so
# the four requests are rebuilt here, each ANDed with test_mode
proc flop_output {pattern} {
  set found [lmap inst [$::block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    error "[llength $found] flops match $pattern"
  }
  return [[lindex $found 0] findITerm Q]
}
set core_soft [flop_output {core_soft_reset$*}]
set fe_soft [flop_output {fe_soft_reset$*}]
set request_point [inst_point [$core_soft getInst]]

set test_and_reset [add_cell sg13g2_nand2_1 "" $request_point]
attach [list [$test_and_reset findITerm A]] test_mode_tree
set reset_tree [buffer_tree [pad_net rst_n]]
attach [list [$test_and_reset findITerm B]] reset_tree
set held [output_net $test_and_reset Y]
set core_request [add_cell sg13g2_nor2_1 "" $request_point]
[$core_request findITerm A] connect $held
[$core_request findITerm B] connect [$core_soft getNet]
set fe_request [add_cell sg13g2_nor2_1 "" $request_point]
[$fe_request findITerm A] connect $held
[$fe_request findITerm B] connect [$fe_soft getNet]
set link_request [add_cell sg13g2_nor3_1 "" $request_point]
[$link_request findITerm A] connect $held
[$link_request findITerm B] connect [$core_soft getNet]
[$link_request findITerm C] connect [$fe_soft getNet]
set tap_request [add_cell sg13g2_and2_1 "" $request_point]
[$tap_request findITerm A] connect [output_net $core_request Y]
set tap_reset_tree [buffer_tree [pad_net tap_trst_n]]
attach [list [$tap_request findITerm B]] tap_reset_tree

set request_reset [tie_cell sg13g2_tiehi $request_point]
set request_flops {}
foreach index {0 1 2 3} cell [list $core_request $fe_request $link_request $tap_request] {
  set flop [add_cell sg13g2_sdfrbpq_1 "u_resets.request_observe\\\[$index\\\]\$_DFF_P_" $request_point]
  [$flop findITerm D] connect [output_net $cell [expr {[[$cell getMaster] getName] eq "sg13g2_and2_1" ? "X" : "Y"}]]
  [$flop findITerm RESET_B] connect $request_reset
  lappend request_flops $flop
}
foreach flop $request_flops {
  [$flop findITerm CLK] connect [nearest_leaf $ring_leaves $request_point 1]
}
attach [lmap flop $request_flops {$flop findITerm SCE}] scan_enable_tree
note "request flops on [lsort -unique [lmap flop $request_flops {[[$flop findITerm CLK] getNet] getName}]]"

# ANTENNA DIODES
# The strict antenna probe of release 1.0 found gates over the ratio inside
# these two macros, in line with their address pins
set diodes 0
foreach macro $macros {
  if {[string map {\\ {}} [$macro getName]] ni {u_eq.u_level.u_macro u_acc.u_err[0].u_sram.u_macro}} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {[regexp {^A_(BIST_)?ADDR\[} [[$iterm getMTerm] getName]]} {
      set diode [add_cell sg13g2_antennanp "" [point [lindex [pin_center $iterm] 0] [band_y $macro 22]]]
      [$diode findITerm A] connect [$iterm getNet]
      incr diodes
    }
  }
}
note "antenna diodes at macro address pins $diodes"

# SPARE CELLS
# Groups on a 300 um grid over the core, each point off the macros and their
# halos, so that every row region has a group within about 200 um. Every
# input is tied low, outputs are open, and the flop is a non-scan master.
set spare_kinds {
  inv sg13g2_inv_2 2
  nand2 sg13g2_nand2_2 2
  nor2 sg13g2_nor2_2 2
  aoi sg13g2_a21oi_2 1
  mux2 sg13g2_mux2_2 1
  xor2 sg13g2_xor2_1 1
  buf sg13g2_buf_4 1
  flop sg13g2_dfrbp_1 1
}
set grid_um 300
set halo_um 30
proc on_macro {where margin} {
  foreach macro $::macros {
    set box [$macro getBBox]
    if {[lindex $where 0] > [$box xMin] - $margin && [lindex $where 0] < [$box xMax] + $margin &&
        [lindex $where 1] > [$box yMin] - $margin && [lindex $where 1] < [$box yMax] + $margin} {
      return $macro
    }
  }
  return ""
}

set core [$block getCoreArea]
set margin [expr {$halo_um * $dbu}]
set spare_points {}
for {set x [expr {[$core xMin] + $grid_um * $dbu / 2}]} {$x < [$core xMax]} {incr x [expr {$grid_um * $dbu}]} {
  for {set y [expr {[$core yMin] + $grid_um * $dbu / 2}]} {$y < [$core yMax]} {incr y [expr {$grid_um * $dbu}]} {
    set where [point $x $y]
    set macro [on_macro $where $margin]
    if {$macro ne ""} {
      # Nearest side of the macro, outside its halo
      set box [$macro getBBox]
      set options [list \
        [point [expr {[$box xMin] - 2 * $margin}] $y] [point [expr {[$box xMax] + 2 * $margin}] $y] \
        [point $x [expr {[$box yMin] - 2 * $margin}]] [point $x [expr {[$box yMax] + 2 * $margin}]]]
      set where ""
      foreach option [lsort -command [list apply {{here a b} {expr {[gap $here $a] - [gap $here $b]}}} [point $x $y]] $options] {
        lassign $option ox oy
        if {$ox > [$core xMin] && $ox < [$core xMax] && $oy > [$core yMin] && $oy < [$core yMax] && [on_macro $option $margin] eq ""} {
          set where $option
          break
        }
      }
      if {$where eq ""} {
        continue
      }
    }
    set crowded 0
    foreach other $spare_points {
      if {[gap $other $where] < 150 * $dbu} {
        set crowded 1
      }
    }
    if {!$crowded} {
      lappend spare_points $where
    }
  }
}

# Cover the rows that the grid leaves far from a group: a point moved off a
# macro, or left out as crowded, can leave the rows between the strips and
# at the core's edges over 300 um from the nearest group. Row points are
# sampled every 20 um off the macros; while one lies farther than
# spare_reach_um from every group, a group is added at the farthest one.
# The check on the final database (eco/spare_reach.tcl) holds 220 um, which
# leaves room for legalization.
set spare_reach_um 215
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + 10 * $dbu}]} {$x < [$box xMax]} {incr x [expr {20 * $dbu}]} {
    if {[on_macro [point $x $y] 0] eq ""} {
      lappend samples [point $x $y]
    }
  }
}
set nearest {}
foreach sample $samples {
  set best 1e12
  foreach where $spare_points {
    set best [expr {min($best, hypot([lindex $sample 0] - [lindex $where 0], [lindex $sample 1] - [lindex $where 1]))}]
  }
  lappend nearest $best
}
set grid_groups [llength $spare_points]
while {[llength $samples]} {
  set far [tcl::mathfunc::max {*}$nearest]
  if {$far <= $spare_reach_um * $dbu} {
    break
  }
  set where [lindex $samples [lsearch -exact -real $nearest $far]]
  note [format "spare group added at %.1f %.1f um, %.0f um from the nearest group" [um [lindex $where 0]] [um [lindex $where 1]] [um $far]]
  lappend spare_points $where
  set nearest [lmap sample $samples distance $nearest {
    expr {min($distance, hypot([lindex $sample 0] - [lindex $where 0], [lindex $sample 1] - [lindex $where 1]))}
  }]
}
note "spare groups on the grid $grid_groups, added for reach [expr {[llength $spare_points] - $grid_groups}]"

set spare_group 0
set spare_cells 0
foreach where $spare_points {
  set inputs {}
  set members {}
  foreach {kind master count} $spare_kinds {
    for {set n 0} {$n < $count} {incr n} {
      set inst [add_cell $master "spare_${spare_group}_${kind}_$n" $where]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  for {set k 0} {$k < [llength $inputs]} {incr k $fanout_limit} {
    set tie [add_cell sg13g2_tielo "spare_${spare_group}_tie_[expr {$k / $fanout_limit}]" $where]
    set net [add_net "spare_${spare_group}_low_[expr {$k / $fanout_limit}]"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $k [expr {$k + $fanout_limit - 1}]] {
      $iterm connect $net
    }
    lappend members $tie
  }
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  incr spare_cells [llength $members]
  incr spare_group
}
note "spare groups $spare_group, spare cells $spare_cells"

source eco/flow/restitch.tcl

# LEGALIZE AND ROUTE
end_round insert
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match *_flop_* [$inst getName]]} {
    lassign [inst_point $inst] x y
    puts $report [format "spare group %s at %.1f %.1f um" [lindex [split [$inst getName] _] 1] [um $x] [um $y]]
  }
}
dict for {master count} $added_masters {
  puts $report "added $master $count"
}
close $report
write_db $build_dir/$out_name.odb
