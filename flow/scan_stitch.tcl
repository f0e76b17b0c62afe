set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set bin 40.0
set hop_limit 200.0
set repeater_step 140.0

# CHAIN PORTS
# Chains start on the p2c nets of fe_cell_re[9:0] and fe_cell_im[5:0], and end
# on A1 of the scan-out muxes at the fe_res_data pads.
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  error "no input pad on $port"
}

set scan_inputs {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend scan_inputs [port_net "fe_cell_re\[$bit\]"]
}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend scan_inputs [port_net "fe_cell_im\[$bit\]"]
}

set scan_outputs {}
for {set bit 0} {$bit < 16} {incr bit} {
  set mux [$block findInst "g_scan_out\\\[$bit\\\].u_mux"]
  if {$mux eq "NULL"} {
    error "scan-out mux $bit not found"
  }
  lappend scan_outputs [$mux findITerm A1]
}
set scan_enable [[$mux findITerm S] getNet]

# CLOCK DOMAINS
# A flop's domain is the clock pad behind its clock pin, through buffers,
# inverters and clock gates, and the edge that it samples on.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {[info exists ::clock_of($net)]} {
    return $::clock_of($net)
  }
  set ::clock_of($net) [clock_source $net]
  return $::clock_of($net)
}

proc clock_source {net} {
  set edge rise
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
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
      error "clock net [$net getName] comes from $master [$source getName]"
    }
  }
  error "a clock net has no source"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc iterm_point {iterm} {
  return [center [$iterm getInst]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Synchronizer first stages are the "meta" flops of mer_sync and mer_reset_sync
proc first_stage {inst} {
  return [regexp {\.meta(\$|$)} [$inst getName]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain($inst) [clock_domain $inst]
    set place($inst) [center $inst]
  }
}
set flop_count [llength $flops]

# BLOCKED BINS
# Bins whose center lies on a macro carry no scan path.
set core [$block getCoreArea]
set origin_x [expr {[$core xMin] / 1000.0}]
set origin_y [expr {[$core yMin] / 1000.0}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / 1000.0 / $bin))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / 1000.0 / $bin))}]
array set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$origin_x + ($i + 0.5) * $bin}]
    if {$x < [$box xMin] / 1000.0 || $x > [$box xMax] / 1000.0} {
      continue
    }
    for {set j 0} {$j < $rows} {incr j} {
      set y [expr {$origin_y + ($j + 0.5) * $bin}]
      if {$y >= [$box yMin] / 1000.0 && $y <= [$box yMax] / 1000.0} {
        set blocked($i,$j) 1
      }
    }
  }
}

proc bin_of {point} {
  set i [expr {int(floor(([lindex $point 0] - $::origin_x) / $::bin))}]
  set j [expr {int(floor(([lindex $point 1] - $::origin_y) / $::bin))}]
  return [list [expr {min(max($i, 0), $::columns - 1)}] [expr {min(max($j, 0), $::rows - 1)}]]
}

proc bin_center {i j} {
  return [list [expr {$::origin_x + ($i + 0.5) * $::bin}] [expr {$::origin_y + ($j + 0.5) * $::bin}]]
}

# True when the straight line between two bins passes a blocked bin
proc crosses_macro {i0 j0 i1 j1} {
  set steps [expr {max(abs($i1 - $i0), abs($j1 - $j0)) * 2}]
  for {set k 1} {$k < $steps} {incr k} {
    set i [expr {int(round($i0 + ($i1 - $i0) * $k / double($steps)))}]
    set j [expr {int(round($j0 + ($j1 - $j0) * $k / double($steps)))}]
    if {[info exists ::blocked($i,$j)]} {
      return 1
    }
  }
  return 0
}

# TOUR OF THE FLOPS
# Bins holding flops are joined by a minimum spanning tree whose edges avoid
# the macros where they can, and the tour walks around that tree.
array set members {}
foreach inst $flops {
  lassign [bin_of $place($inst)] i j
  lappend members($i,$j) $inst
}
set occupied [array names members]

proc find_root {key} {
  while {$::parent($key) ne $key} {
    set ::parent($key) $::parent($::parent($key))
    set key $::parent($key)
  }
  return $key
}

foreach key $occupied {
  set parent($key) $key
}
foreach reach {5 12 40} {
  set candidates {}
  foreach key $occupied {
    lassign [split $key ,] i0 j0
    for {set i $i0} {$i <= $i0 + $reach} {incr i} {
      for {set j [expr {$j0 - $reach}]} {$j <= $j0 + $reach} {incr j} {
        if {($i == $i0 && $j <= $j0) || ![info exists members($i,$j)]} {
          continue
        }
        if {[find_root $key] eq [find_root $i,$j]} {
          continue
        }
        set length [expr {hypot($i - $i0, $j - $j0)}]
        if {[crosses_macro $i0 $j0 $i $j]} {
          set length [expr {$length * 10}]
        }
        lappend candidates [list $length $key $i,$j]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate length a b
    set root_a [find_root $a]
    set root_b [find_root $b]
    if {$root_a ne $root_b} {
      set parent($root_a) $root_b
      lappend neighbors($a) $b
      lappend neighbors($b) $a
    }
  }
  set roots [lsort -unique [lmap key $occupied {find_root $key}]]
  if {[llength $roots] == 1} {
    break
  }
}

# The tour starts and ends at the occupied bin nearest the middle of the scan
# inputs and outputs
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_point $iterm]
    }
  }
  error "net [$net getName] has no driver"
}

set sum_x 0.0
set sum_y 0.0
foreach point [concat [lmap net $scan_inputs {driver_point $net}] [lmap iterm $scan_outputs {iterm_point $iterm}]] {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
lassign [bin_of [list [expr {$sum_x / 32}] [expr {$sum_y / 32}]]] middle_i middle_j
set start ""
set best 1e12
foreach key $occupied {
  lassign [split $key ,] i j
  if {hypot($i - $middle_i, $j - $middle_j) < $best} {
    set best [expr {hypot($i - $middle_i, $j - $middle_j)}]
    set start $key
  }
}

proc angle {from to} {
  lassign [split $from ,] i0 j0
  lassign [split $to ,] i1 j1
  return [expr {atan2($j1 - $j0, $i1 - $i0)}]
}

# Walk around the tree, turning the same way at every bin, so that the tour
# never crosses itself. A bin is visited once on entry and once after each of
# its branches, and its flops are shared over those visits.
set visits {}
set stack [list [list $start "" 0]]
array set order {}
while {[llength $stack]} {
  lassign [lindex $stack end] key from index
  if {$index == 0} {
    set reference [expr {$from eq "" ? -2.356 : [angle $key $from]}]
    set branches {}
    foreach next [expr {[info exists neighbors($key)] ? $neighbors($key) : {}}] {
      if {$next eq $from} {
        continue
      }
      set turn [expr {[angle $key $next] - $reference}]
      while {$turn <= 0} {
        set turn [expr {$turn + 2 * 3.14159265}]
      }
      lappend branches [list $turn $next]
    }
    set order($key) [lmap item [lsort -real -index 0 $branches] {lindex $item 1}]
  }
  lappend visits [list $key $index [llength $order($key)]]
  if {$index < [llength $order($key)]} {
    lset stack end 2 [expr {$index + 1}]
    set next [lindex $order($key) $index]
    lappend stack [list $next $key 0]
  } else {
    set stack [lrange $stack 0 end-1]
  }
}

# Each visit starts with the clock domain that the tour is in, so that the
# tour changes domain, and a chain needs a lockup latch, as seldom as it can.
set tour {}
set current ""
foreach visit $visits {
  lassign $visit key index branches
  set group [lsort -command {apply {{a b} {
    string compare [join $::domain($a)] [join $::domain($b)]
  }}} $members($key)]
  set parts [expr {$branches + 1}]
  set size [llength $group]
  set first [expr {$size * $index / $parts}]
  set last [expr {$size * ($index + 1) / $parts - 1}]
  set part [lrange $group $first $last]
  set same [lmap inst $part {expr {$domain($inst) eq $current ? $inst : [continue]}}]
  set other [lmap inst $part {expr {$domain($inst) ne $current ? $inst : [continue]}}]
  lappend tour {*}$same {*}$other
  if {[llength $tour]} {
    set current $domain([lindex $tour end])
  }
}
if {[llength $tour] != $flop_count} {
  error "scan tour holds [llength $tour] of $flop_count flops"
}

# CHAINS
# Each chain starts and ends on a front-end flop beside its scan pads, so that
# the scan input and output paths stay in the fe_clk domain like the pads'
# own. A falling-edge flop comes second, behind the lockup latch that every
# domain change gets: the latch holds the head's old bit through the high
# phase, so the falling edge takes that bit and none is lost. Leading a chain
# it would sample the scan input at the falling edge, where the tester's
# half-period input delay leaves it no time.
set entry_domain [list [[[$block findBTerm fe_clk] getNet] getName] rise]
set leading {}
foreach inst $tour {
  if {[lindex $domain($inst) 1] eq "fall"} {
    lappend leading $inst
  }
}
if {[llength $leading] > $chain_count} {
  error "[llength $leading] falling-edge flops, more than one a chain"
}
array set used {}
for {set c 0} {$c < $chain_count} {incr c} {
  set chain($c) {}
  set last_point($c) [driver_point [lindex $scan_inputs $c]]
}

proc nearest_flop {point {ends 0} {wanted ""}} {
  if {$wanted eq ""} {
    set wanted $::entry_domain
  }
  set best ""
  set best_distance 1e12
  foreach inst $::tour {
    if {[info exists ::used($inst)] || $::domain($inst) ne $wanted} {
      continue
    }
    if {$ends && [first_stage $inst]} {
      continue
    }
    set gap [distance $point $::place($inst)]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return $best
}

for {set c 0} {$c < $chain_count} {incr c} {
  set head [nearest_flop $last_point($c)]
  if {$head ne ""} {
    lappend chain($c) $head
    set used($head) 1
    set last_point($c) $place($head)
  }
}
foreach inst $leading {
  set best ""
  foreach c [lsort -integer [array names chain]] {
    if {[llength $chain($c)] == 1 && ($best eq "" || [distance $last_point($c) $place($inst)] < $best_cost)} {
      set best $c
      set best_cost [distance $last_point($c) $place($inst)]
    }
  }
  lappend chain($best) $inst
  set used($inst) 1

  # A rising flop of the same clock follows, so that the falling edge hands its
  # bit on within its own clock and needs no latch after it
  set next [nearest_flop $place($inst) 0 [list [lindex $domain($inst) 0] rise]]
  if {$next ne ""} {
    lappend chain($best) $next
    set used($next) 1
  }
  set last_point($best) $place([lindex $chain($best) end])
}
for {set c 0} {$c < $chain_count} {incr c} {
  set tail($c) [nearest_flop [iterm_point [lindex $scan_outputs $c]] 1]
  if {$tail($c) ne ""} {
    set used($tail($c)) 1
  }
  if {[llength $chain($c)]} {
    set last_point($c) $place([lindex $chain($c) end])
  }
}
set rest [lmap inst $tour {expr {[info exists used($inst)] ? [continue] : $inst}}]

# The rest of the tour is cut into 16 pieces of equal length, and each chain
# takes the piece that starts nearest its head and ends nearest its tail.
set total [llength $rest]
set pieces {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$total * $k / $chain_count}]
  set last [expr {$total * ($k + 1) / $chain_count - 1}]
  lappend pieces [lrange $rest $first $last]
}
set pairs {}
for {set c 0} {$c < $chain_count} {incr c} {
  for {set k 0} {$k < $chain_count} {incr k} {
    set piece [lindex $pieces $k]
    set cost [distance $last_point($c) $place([lindex $piece 0])]
    if {$tail($c) ne ""} {
      set cost [expr {$cost + [distance $place([lindex $piece end]) $place($tail($c))]}]
    }
    lappend pairs [list $cost $c $k]
  }
}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair cost c k
  if {[info exists taken(c$c)] || [info exists taken(k$k)]} {
    continue
  }
  set taken(c$c) 1
  set taken(k$k) 1
  lappend chain($c) {*}[lindex $pieces $k]
}

for {set c 0} {$c < $chain_count} {incr c} {
  if {$tail($c) ne ""} {
    lappend chain($c) $tail($c)
  }
}

# A chain may not end on a synchronizer's first stage
for {set c 0} {$c < $chain_count} {incr c} {
  set members_of $chain($c)
  for {set k [expr {[llength $members_of] - 1}]} {$k > 0} {incr k -1} {
    if {![first_stage [lindex $members_of $k]]} {
      break
    }
  }
  if {$k != [llength $members_of] - 1} {
    set last_flop [lindex $members_of $k]
    set chain($c) [concat [lreplace $members_of $k $k] [list $last_flop]]
  }
}

# A synchronizer's first stage may feed its second stage and nothing else, so
# the second stage follows it in the chain wherever the tour put it
proc second_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [info exists ::domain($sink)]} {
      return $sink
    }
  }
  error "synchronizer stage [$inst getName] drives no second stage"
}
for {set c 0} {$c < $chain_count} {incr c} {
  foreach inst $chain($c) {
    if {![first_stage $inst]} {
      continue
    }
    set partner [second_stage $inst]
    for {set other 0} {$other < $chain_count} {incr other} {
      set index [lsearch -exact $chain($other) $partner]
      if {$index >= 0} {
        set chain($other) [lreplace $chain($other) $index $index]
      }
    }
    set index [lsearch -exact $chain($c) $inst]
    set chain($c) [linsert $chain($c) [expr {$index + 1}] $partner]
  }
}

# STITCHING
set buffer_master [$db findMaster sg13g2_buf_2]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set added 0
set repeaters 0
set lockups 0

proc new_name {prefix} {
  incr ::added
  return "scan_${prefix}_$::added"
}

proc new_inst {master prefix point} {
  set inst [odb::dbInst_create $::block $master [new_name $prefix]]
  set x [expr {round(([lindex $point 0] - [$master getWidth] / 2000.0) * 1000)}]
  set y [expr {round(([lindex $point 1] - [$master getHeight] / 2000.0) * 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [new_name net]]
    $iterm connect $net
  }
  return $net
}

proc sink_net {sink} {
  if {[$sink getNet] ne "NULL"} {
    $sink disconnect
  }
  set net [odb::dbNet_create $::block [new_name net]]
  $sink connect $net
  return $net
}

# Points along a path of free bins from one place to another, one at every
# repeater step
proc free_bin {point} {
  set start [join [bin_of $point] ,]
  set queue [list $start]
  array set seen [list $start 1]
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set key [lindex $queue $head]
    if {![info exists ::blocked($key)]} {
      return $key
    }
    lassign [split $key ,] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {$ni >= 0 && $nj >= 0 && $ni < $::columns && $nj < $::rows && ![info exists seen($ni,$nj)]} {
        set seen($ni,$nj) 1
        lappend queue $ni,$nj
      }
    }
  }
  return $start
}

proc repeater_points {from to} {
  set goal [free_bin $to]
  set first [free_bin $from]

  # Free bins first, from the free bins nearest both ends, since global
  # placement may leave a cell on a macro
  foreach avoid {1 0} {
    array unset came
    array set came [list $first ""]
    set queue [list $first]
    set head 0
    while {$head < [llength $queue] && ![info exists came($goal)]} {
      set key [lindex $queue $head]
      incr head
      lassign [split $key ,] i j
      foreach {di dj} {1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
        set ni [expr {$i + $di}]
        set nj [expr {$j + $dj}]
        set next $ni,$nj
        if {$ni < 0 || $nj < 0 || $ni >= $::columns || $nj >= $::rows || [info exists came($next)]} {
          continue
        }
        if {$avoid && [info exists ::blocked($next)]} {
          continue
        }
        set came($next) $key
        lappend queue $next
      }
    }
    if {[info exists came($goal)]} {
      break
    }
  }
  set path {}
  set key $goal
  while {$key ne ""} {
    set path [linsert $path 0 [bin_center {*}[split $key ,]]]
    set key $came($key)
  }
  set path [concat [list $from] [lrange $path 1 end-1] [list $to]]

  # Repeaters at equal steps of path length
  set marks {0.0}
  for {set k 1} {$k < [llength $path]} {incr k} {
    lassign [lindex $path [expr {$k - 1}]] x0 y0
    lassign [lindex $path $k] x1 y1
    lappend marks [expr {[lindex $marks end] + hypot($x1 - $x0, $y1 - $y0)}]
  }
  set total [lindex $marks end]
  set count [expr {int(ceil($total / $::repeater_step)) - 1}]
  set points {}
  set k 1
  for {set n 1} {$n <= $count} {incr n} {
    set target [expr {$total * $n / ($count + 1)}]
    while {[lindex $marks $k] < $target} {
      incr k
    }
    lassign [lindex $path [expr {$k - 1}]] x0 y0
    lassign [lindex $path $k] x1 y1
    set span [expr {[lindex $marks $k] - [lindex $marks [expr {$k - 1}]]}]
    set share [expr {$span > 0 ? ($target - [lindex $marks [expr {$k - 1}]]) / $span : 0}]
    lappend points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
  }
  return $points
}

# Join a driving net at one place to a sink pin, with repeaters where the
# distance exceeds the hop limit or the straight line crosses a macro. The hop
# limit leaves 100 um for detailed placement to move either end.
proc join_hop {net from sink} {
  set to [iterm_point $sink]
  if {[distance $from $to] > $::hop_limit || [crosses_macro {*}[bin_of $from] {*}[bin_of $to]]} {
    foreach point [repeater_points $from $to] {
      set buffer [new_inst $::buffer_master rep $point]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $::block [new_name net]]
      [$buffer findITerm X] connect $net
      incr ::repeaters
    }
  }
  if {[$sink getNet] ne "NULL"} {
    $sink disconnect
  }
  $sink connect $net
}

for {set c 0} {$c < $chain_count} {incr c} {
  set net [lindex $scan_inputs $c]
  set from [driver_point $net]
  set previous ""
  foreach inst $chain($c) {
    # A lockup latch at every change of clock, and from a rising to a falling
    # edge of one clock
    set clock_change [expr {$previous ne "" && [lindex $domain($previous) 0] ne [lindex $domain($inst) 0]}]
    set to_fall [expr {$previous ne "" && [lindex $domain($previous) 1] eq "rise" && [lindex $domain($inst) 1] eq "fall"}]
    if {$clock_change || $to_fall} {
      set lockup [new_inst $lockup_master lockup $from]
      join_hop $net $from [$lockup findITerm D]
      [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie [new_inst $tie_master tie $from]
      set tie_net [odb::dbNet_create $block [new_name net]]
      [$tie findITerm L_HI] connect $tie_net
      [$lockup findITerm RESET_B] connect $tie_net
      set net [net_of [$lockup findITerm Q]]
      set from [center $lockup]
      incr lockups
    }
    join_hop $net $from [$inst findITerm SCD]
    [$inst findITerm SCE] connect $scan_enable
    set net [net_of [$inst findITerm Q]]
    set from $place($inst)
    set previous $inst
  }
  join_hop $net $from [lindex $scan_outputs $c]
}

# The constant that held A1 low before stitching is gone
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set output [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
    }
  }
}

# REPORT
set lengths [lmap c [lsort -integer [array names chain]] {llength $chain($c)}]
puts "SCAN chains $chain_count, flops $flop_count, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "SCAN lockup latches $lockups, repeaters $repeaters"
global_connect
