# SCAN CHAINS
# The new flops join the stitch walk at their places, and the walk is cut
# again into 16 pieces of equal length. Heads and tails of the chains stay,
# so the scan ports keep their flops. Links that the new cut no longer needs
# are retargeted rather than rebuilt, which keeps the scan repeaters, lockups
# and hold cells on them.
set chain_count 16

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {[info exists ::domain_of($net)]} {
    return $::domain_of($net)
  }
  set edge rise
  set current $net
  while {1} {
    set driver [driver_of $current]
    if {$driver eq "NULL"} {
      error "clock of [$inst getName] has no source"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      set ::domain_of($net) [list [[[$source findITerm pad] getNet] getName] $edge]
      return $::domain_of($net)
    } elseif {[regexp {^sg13g2_(inv|buf|dlygate)} $master -> kind]} {
      if {$kind eq "inv"} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      set current [[$source findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set current [[$source findITerm CLK] getNet]
    } else {
      error "clock of [$inst getName] comes from $master"
    }
  }
}

proc is_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc first_stage {inst} {
  return [regexp {\.meta(\$|$)} [$inst getName]]
}

# The scan path from a net to the next scan input: input pins in order, the
# last one on the next flop's SCD or a scan-out mux
proc scan_path {net} {
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]
    if {([is_flop $inst] && $pin eq "SCD") || ([string match g_scan_out* $name] && $pin eq "A1")} {
      return [list $iterm]
    }
    if {[string match scan_lockup* $name] && $pin eq "D"} {
      set rest [scan_path [[$inst findITerm Q] getNet]]
    } elseif {$pin eq "A" && ([is_buffer $inst] || [string match scan_rep* $name])} {
      set rest [scan_path [[$inst findITerm X] getNet]]
    } else {
      continue
    }
    if {[llength $rest]} {
      return [concat [list $iterm] $rest]
    }
  }
  return {}
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The first pin of a path from which every cell drives that path alone
proc exclusive_start {path} {
  set start [expr {[llength $path] - 1}]
  for {set k [expr {[llength $path] - 2}]} {$k >= 0} {incr k -1} {
    set net [[cell_output [[lindex $path $k] getInst]] getNet]
    if {[fanout $net] != 1} {
      break
    }
    set start $k
  }
  return $start
}

proc has_lockup {path} {
  foreach iterm $path {
    if {[string match scan_lockup* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# TRACE THE CHAINS
set scan_inputs {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend scan_inputs [pad_net "fe_cell_re\[$bit\]"]
}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend scan_inputs [pad_net "fe_cell_im\[$bit\]"]
}

# chain(c): flops in order; into(flop): path of the link that ends on it;
# out(c): path from the last flop to the scan-out mux
set traced 0
for {set c 0} {$c < $chain_count} {incr c} {
  set chain($c) {}
  set net [lindex $scan_inputs $c]
  while {1} {
    set path [scan_path $net]
    if {![llength $path]} {
      error "chain $c breaks after [llength $chain($c)] flops"
    }
    set sink [[lindex $path end] getInst]
    if {[string match g_scan_out* [$sink getName]]} {
      set out($c) $path
      break
    }
    lappend chain($c) $sink
    set into($sink) $path
    set net [[$sink findITerm Q] getNet]
    incr traced
  }
}
note "scan chains traced: $traced flops, lengths [lmap c [lsort -integer [array names chain]] {llength $chain($c)}]"

# Heads: the first flop, and behind it a falling-edge flop with its rising
# partner where the chain starts so. Tail: the last flop.
for {set c 0} {$c < $chain_count} {incr c} {
  set heads($c) 1
  if {[lindex [clock_domain [lindex $chain($c) 1]] 1] eq "fall"} {
    set heads($c) 3
  }
  set body($c) [lrange $chain($c) $heads($c) end-1]
}

# WALK
# The pieces follow one another along the walk, each ending beside the start
# of the next. The shortest joins are taken first, as long as no piece gets
# two successors or two predecessors and no loop closes.
set joins {}
foreach c [array names body] {
  foreach d [array names body] {
    if {$c != $d} {
      lappend joins [list [gap [inst_point [lindex $body($c) end]] [inst_point [lindex $body($d) 0]]] $c $d]
    }
  }
}
array set successor {}
array set predecessor {}
array set group {}
foreach c [array names body] {
  set group($c) $c
}
set longest_join 0
foreach join [lsort -integer -index 0 $joins] {
  lassign $join distance c d
  if {[info exists successor($c)] || [info exists predecessor($d)] || $group($c) == $group($d)} {
    continue
  }
  set successor($c) $d
  set predecessor($d) $c
  set longest_join [expr {max($longest_join, $distance)}]
  set old $group($d)
  foreach e [array names group] {
    if {$group($e) == $old} {
      set group($e) $group($c)
    }
  }
}
set order [lmap c [array names body] {expr {[info exists predecessor($c)] ? [continue] : $c}}]
while {[info exists successor([lindex $order end])]} {
  lappend order $successor([lindex $order end])
}
if {[llength $order] != $chain_count} {
  error "the pieces form no single walk"
}
note "walk order of the chains' pieces: $order, longest join [um $longest_join] um"

# Longest scan hop that a new or retargeted link may take before it gets a
# repeater, with room for legalization
set hop_um 200

# Join a net to a scan pin through repeaters standing at points of a path
# that avoids the macros, so that no hop exceeds the limit
proc repeat_along {net points sink} {
  set last [lindex $points 0]
  set previous $last
  foreach where [lrange $points 1 end] {
    if {[gap $last $where] > $::hop_um * $::dbu} {
      set repeater [add_cell sg13g2_buf_2 "scan_rep_eco1_[incr ::eco_count]" $previous]
      [$repeater findITerm A] connect $net
      set net [output_net $repeater X]
      set last $previous
      incr ::scan_repeaters
    }
    set previous $where
  }
  $sink connect $net
}
set scan_repeaters 0

# INSERTION
# Each new flop goes into the link of its own domain where it adds the least
# length, between two flops of its domain and with no lockup on the link
proc insert_flop {flop} {
  set here [inst_point $flop]
  set domain [clock_domain $flop]
  set best ""
  set nearest ""
  foreach c [array names ::body] {
    set members $::body($c)
    for {set k 0} {$k + 1 < [llength $members]} {incr k} {
      set a [lindex $members $k]
      set b [lindex $members [expr {$k + 1}]]
      if {[clock_domain $a] ne $domain || [clock_domain $b] ne $domain || [has_lockup $::into($b)] || [first_stage $a]} {
        continue
      }
      set cost [expr {[gap [inst_point $a] $here] + [gap $here [inst_point $b]] - [gap [inst_point $a] [inst_point $b]]}]
      if {$nearest eq "" || $cost < $nearest_cost} {
        set nearest [list $c $k]
        set nearest_cost $cost
      }
      if {[gap [inst_point $a] $here] > $::hop_um * $::dbu || [gap $here [inst_point $b]] > $::hop_um * $::dbu} {
        continue
      }
      if {$best eq "" || $cost < $best_cost} {
        set best [list $c $k]
        set best_cost $cost
      }
    }
  }

  # A flop with no link of its domain nearby moves to the middle of the
  # nearest one, and its data net takes the distance
  if {$best eq ""} {
    set best $nearest
    set best_cost $nearest_cost
    lassign $best c k
    set middle [centroid [list [inst_point [lindex $::body($c) $k]] [inst_point [lindex $::body($c) [expr {$k + 1}]]]]]
    $flop setLocation [expr {[lindex $middle 0] - [[$flop getMaster] getWidth] / 2}] \
      [expr {[lindex $middle 1] - [[$flop getMaster] getHeight] / 2}]
    note "[$flop getName] moved [format %.0f [um [gap $here $middle]]] um to its chain link"
  }
  lassign $best c k
  set a [lindex $::body($c) $k]
  set b [lindex $::body($c) [expr {$k + 1}]]

  # The old link now ends on the new flop, which drives the next one directly
  set path $::into($b)
  set sink [lindex $path end]
  set net [$sink getNet]
  $sink disconnect
  [$flop findITerm SCD] connect $net
  set ::into($flop) [lreplace $path end end [$flop findITerm SCD]]
  $sink connect [output_net $flop Q]
  set ::into($b) [list $sink]
  set ::body($c) [linsert $::body($c) [expr {$k + 1}] $flop]
  return $best_cost
}

set added_length 0
foreach flop [concat $observe_flops $request_flops] {
  incr added_length [insert_flop $flop]
}
note "new flops inserted into the walk, [format %.0f [um $added_length]] um of walk added"

# CUT
set walk {}
set piece_start {}
foreach c $order {
  lappend piece_start [llength $walk]
  lappend walk {*}$body($c)
}
set flops_total 0
foreach c $order {
  incr flops_total [expr {[llength $body($c)] + $heads($c) + 1}]
}
set target [expr {double($flops_total) / $chain_count}]

# The new boundary before piece k, near its target, where the cut breaks only
# a direct link and does not part a synchronizer's stages
proc cut_allowed {q p} {
  set walk $::walk
  if {$q <= 0 || $q >= [llength $walk]} {
    return 0
  }
  if {$q == $p} {
    return 1
  }
  return [expr {[llength $::into([lindex $walk $q])] == 1 && ![first_stage [lindex $walk [expr {$q - 1}]]]}]
}

set new_start [list 0]
set sum 0.0
for {set k 0} {$k < $chain_count - 1} {incr k} {
  set c [lindex $order $k]
  set sum [expr {$sum + $target - $heads($c) - 1}]
  set ideal [expr {int(round($sum))}]
  set p [lindex $piece_start [expr {$k + 1}]]
  set chosen ""
  foreach shift {0 1 -1 2 -2 3 -3} {
    if {[cut_allowed [expr {$ideal + $shift}] $p]} {
      set chosen [expr {$ideal + $shift}]
      break
    }
  }
  if {$chosen eq ""} {
    error "no cut near walk position $ideal"
  }
  set sum [expr {$sum + $chosen - $ideal}]
  lappend new_start $chosen
}

# LOCKUP LATCHES
# A link needs a latch where the clock changes, or from a rising to a falling
# edge. The latch opens on the low phase of the launching flop's clock.
proc needs_lockup {from to} {
  set a [clock_domain $from]
  set b [clock_domain $to]
  return [expr {[lindex $a 0] ne [lindex $b 0] || ([lindex $a 1] eq "rise" && [lindex $b 1] eq "fall")}]
}

proc launch_clock {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {[fanout $net] < $::fanout_limit} {
    return $net
  }
  set domain [clock_domain $flop]
  if {[lindex $domain 1] ne "rise"} {
    error "no room on the falling clock of [$flop getName] for a lockup latch"
  }
  return [nearest_leaf [clock_leaves [lindex $domain 0]] [inst_point $flop] 1]
}

proc add_lockup {from net} {
  set where [inst_point $from]
  set latch [add_cell sg13g2_dllrq_1 "scan_lockup_eco1_[incr ::eco_count]" $where]
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [launch_clock $from]
  set tie [add_cell sg13g2_tiehi "scan_tie_eco1_[incr ::eco_count]" $where]
  [$latch findITerm RESET_B] connect [output_net $tie L_HI]
  incr ::lockups_added
  return [output_net $latch Q]
}
set lockups_added 0

proc path_lockup {path} {
  foreach iterm $path {
    if {[string match scan_lockup* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# MOVE THE BOUNDARIES
# Between pieces k-1 and k: the head link of k's chain ends on the new first
# flop, the tail link of k-1's chain starts from the new last flop, and the old
# boundary's two flops are joined directly.
set moved_boundaries 0
for {set k 1} {$k < $chain_count} {incr k} {
  set p [lindex $piece_start $k]
  set q [lindex $new_start $k]
  if {$p == $q} {
    continue
  }
  set old_first [lindex $walk $p]
  set old_last [lindex $walk [expr {$p - 1}]]
  set new_first [lindex $walk $q]
  set new_last [lindex $walk [expr {$q - 1}]]
  set head_path $into($old_first)
  set c_prev [lindex $order [expr {$k - 1}]]
  set tail_flop [lindex $chain($c_prev) end]
  set tail_path $into($tail_flop)

  # Walk points between the old and the new boundary
  set step [expr {$q > $p ? 1 : -1}]
  set between {}
  for {set k2 $p} {$k2 != $q} {incr k2 $step} {
    lappend between [inst_point [lindex $walk $k2]]
  }

  # Head link onto the new first flop, along the walk. Without a latch on the
  # link, a new first flop of another clock gets one.
  set sink [lindex $head_path end]
  set head_net [$sink getNet]
  $sink disconnect
  set new_sink [$new_first findITerm SCD]
  $new_sink disconnect
  set origin [inst_point [[driver_of $head_net] getInst]]
  set head_flop [lindex $chain([lindex $order $k]) [expr {$heads([lindex $order $k]) - 1}]]
  if {[path_lockup $head_path] eq "" && [needs_lockup $head_flop $new_first]} {
    set head_net [add_lockup $head_flop $head_net]
    set origin [inst_point $head_flop]
  }
  repeat_along $head_net [concat [list $origin] $between [list [inst_point $new_first]]] $new_sink
  set into($new_first) [list $new_sink]

  # Tail link from the new last flop, back along the walk. A latch on the link
  # takes the new last flop's clock, even where the link now stays within one
  # clock, and a link without one gets one where the clock now changes.
  set start [lindex $tail_path [exclusive_start $tail_path]]
  $start disconnect
  set back {}
  for {set k2 [expr {$q - 1}]} {$k2 != $p - 1} {incr k2 [expr {-$step}]} {
    lappend back [inst_point [lindex $walk $k2]]
  }
  lappend back [inst_point [lindex $walk [expr {$p - 1}]]] [inst_point [$start getInst]]
  set latch [path_lockup $tail_path]
  set tail_net [[$new_last findITerm Q] getNet]
  if {$latch ne ""} {
    set clock [$latch findITerm GATE_N]
    $clock disconnect
    $clock connect [launch_clock $new_last]
    if {![needs_lockup $new_last $tail_flop]} {
      note "lockup [$latch getName] kept on a link within one clock"
    }
  } elseif {[needs_lockup $new_last $tail_flop]} {
    set tail_net [add_lockup $new_last $tail_net]
  }
  repeat_along $tail_net $back $start

  # The old boundary joined directly, through a latch where the clock changes
  set join_net [[$old_last findITerm Q] getNet]
  if {[needs_lockup $old_last $old_first]} {
    set join_net [add_lockup $old_last $join_net]
  }
  $sink connect $join_net
  set into($old_first) [list $sink]
  incr moved_boundaries
}
note "boundaries moved $moved_boundaries of [expr {$chain_count - 1}], scan repeaters added $scan_repeaters, lockup latches added $lockups_added"

# Chains rebuilt from the walk for the report
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set c [lindex $order $k]
  set first [lindex $new_start $k]
  set last [expr {$k + 1 < $chain_count ? [lindex $new_start [expr {$k + 1}]] : [llength $walk]}]
  lappend lengths [expr {$heads($c) + ($last - $first) + 1}]
}
note "chain lengths by walk order: $lengths"

# DEAD SCAN CELLS
# A buffer, delay cell, repeater or lockup whose output lost its last load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {!([is_buffer $inst] || [string match scan_rep* $name] || [string match scan_lockup* $name]
          || [string match sg13g2_tie* [[$inst getMaster] getName]])} {
      continue
    }
    set output [cell_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set touched [expr {![info exists ::pins_before([$net getName])] || $::pins_before([$net getName]) ne [net_pins $net]}]
    if {$touched && [fanout $net] == 0 && [llength [$net getBTerms]] == 0} {
      note "removed [$inst getName] ([[$inst getMaster] getName]), its load gone"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}
note "scan cells removed $removed"
