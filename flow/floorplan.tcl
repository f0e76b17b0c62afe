source [file dirname [info script]]/config.tcl
set_thread_count $threads

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $build_dir/synth.v
link_design $design

# NETLIST CLEANUP
# ABC's buffers go before placement, since repair_design sizes the nets from
# their real lengths later.
remove_buffers
set block [ord::get_db_block]

# AREA BUDGET
# The core is sized from the synthesized cells without ABC's buffers. Every flop
# grows by the area of its scan twin, and the clock tree and timing repair add
# 20% on top of that. Macros count at their full size.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e12}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
      set twin [$db findMaster [dict get $scan_twins [$master getName]]]
      set grown [expr {[$twin getWidth] * [$twin getHeight] / 1e12}]
      set scan_growth [expr {$scan_growth + $grown - $area}]
    }
  }
}
set placed_estimate [expr {($cell_area + $scan_growth) * 1.20}]
set utilization 0.52
set core_needed [expr {($macro_area + $placed_estimate) / $utilization * 1e6}]

# CORE AND DIE
# The side is a whole number of 30.24 um steps, so that rows (3.78 um) and
# sites (0.48 um) fill it exactly. The strips set a floor: three 1024x64 macros
# with two 60 um gaps and the west column of the second strip.
set step 30.24
set side [expr {ceil(sqrt($core_needed) / $step) * $step}]
set strip_floor [expr {3 * 784.48 + 2 * 60 + 120}]
if {$side < $strip_floor} {
  puts "WARNING: core side [format %.1f $side] um is below the strip floor, raised"
  set side [expr {ceil($strip_floor / $step) * $step}]
}

# Pad ring from the die edge: 70 um seal ring, 70 um bond pads, 180 um pads,
# then at least 60 um for the core ring and the pad connections, rounded so that
# the core origin lies on the row, site and track grids.
set pad_depth 180
set pad_offset 140
set margin [expr {ceil(($pad_offset + $pad_depth + 60) / $step) * $step}]
set die [expr {$side + 2 * $margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
puts [format "FLOORPLAN cells %.3f mm2 scan %.3f mm2 estimate %.3f mm2 macros %.3f mm2" \
  $cell_area $scan_growth $placed_estimate $macro_area]
puts [format "FLOORPLAN core %.2f um square, die %.2f um square" $side $die]

# TRACKS
# Metal1 to Metal5 on the cells' own grid: 0.48 um across, 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
source [file dirname [info script]]/layers.tcl

# MACRO STRIPS
# Pins of every SRAM lie on its south edge in R0, so R0 faces them south and
# MX faces them north. Each strip is placed from one core edge with 60 um gaps.
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $side}]
set core_y1 [expr {$margin + $side}]
set gap 60

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc place_strip {patterns from x y orient} {
  set insts {}
  foreach pattern $patterns {
    lappend insts [find_macro $pattern]
  }
  if {$from eq "east"} {
    set insts [lreverse $insts]
  }
  set x_um $x
  foreach inst $insts {
    set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    if {$from eq "east"} {
      set x_um [expr {floor(($x_um - $width - $::core_x0) / 0.48) * 0.48 + $::core_x0}]
    }
    place_macro -macro_name [$inst getName] -location [list $x_um $y] -orientation $orient -exact
    if {$from eq "east"} {
      set x_um [expr {$x_um - $::gap}]
    } else {
      set x_um [expr {ceil(($x_um + $width + $::gap - $::core_x0) / 0.48) * 0.48 + $::core_x0}]
    }
  }
}

# Heights of the bands from south to north; what is left over is shared
# equally by the south band and the three logic channels.
set strip_height 336.46
set bands {south 150 accumulator 300 central 400 interpolator 300}

# The third and fourth strips stand 100.8 um off the east edge. Flush with it,
# they would leave the east signal pads only about 12 of the 14 places that keep
# 100 um from every macro.
set strip_inset 100.8
set spare [expr {$side - 4 * $strip_height}]
foreach {name height} $bands {
  set spare [expr {$spare - $height}]
}
if {$spare < 0} {
  error "core side [format %.1f $side] um leaves no room for the bands"
}
set extra [expr {$spare / 4}]
set row 3.78
set y_fourth [expr {$core_y0 + [snap [expr {150 + $extra}] $row]}]
set y_third [expr {$core_y0 + [snap [expr {150 + 300 + 2 * $extra + $strip_height}] $row]}]
set y_second [expr {$core_y0 + [snap [expr {150 + 300 + 400 + 3 * $extra + 2 * $strip_height}] $row]}]
set y_north [expr {$core_y1 - $strip_height}]

place_strip {u_ti.u_cell*0*.u_sram.u_macro u_ti.u_cell*1*.u_sram.u_macro u_ti.u_cell*2*.u_sram.u_macro} \
  west $core_x0 $y_north R0
place_strip {u_ti.u_cell*3*.u_sram.u_macro u_ti.u_pilot*0*.u_sram.u_macro u_ti.u_pilot*1*.u_sram.u_macro} \
  east $core_x1 $y_second MX
place_strip {u_acc.u_chan*0*.u_sram.u_macro u_acc.u_chan*1*.u_sram.u_macro u_acc.u_err*0*.u_sram.u_macro} \
  east [expr {$core_x1 - $strip_inset}] $y_third R0
place_strip {u_acc.u_err*1*.u_sram.u_macro u_acc.u_err*2*.u_sram.u_macro u_acc.u_err*3*.u_sram.u_macro} \
  east [expr {$core_x1 - $strip_inset}] $y_fourth MX

# Level table in the middle of the central band, class map in the south-west
# corner beside the front-end pads, both clear of the pad keep-out.
set y_central [expr {$y_third + $strip_height + ($y_second - $y_third - $strip_height - 118.78) / 2}]
set y_central [expr {$core_y0 + [snap [expr {$y_central - $core_y0}] $row]}]
place_strip {u_eq.u_level.u_macro} west [expr {$core_x0 + [snap [expr {($side - 416.64) / 2}] 0.48]}] $y_central R0
place_strip {u_fe.u_class.u_macro} west [expr {$core_x0 + 151.2}] [expr {$core_y0 + 151.2}] MX

# Rows under the macros and their 20 um halos go.
cut_rows -halo_width_x 20 -halo_width_y 20

# PAD RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] getName]
    }
  }
  error "no pad on port $port"
}

proc supply_pads {edge} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master] && [string match "u_*_${edge}\[0-9\]" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

# Distance from a macro to the stretch of core edge between low and high
proc edge_clearance {edge low high} {
  set core [[ord::get_db_block] getCoreArea]
  set best 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      w {set depth [expr {[$box xMin] - [$core xMin]}]; set from [$box yMin]; set to [$box yMax]}
      e {set depth [expr {[$core xMax] - [$box xMax]}]; set from [$box yMin]; set to [$box yMax]}
      s {set depth [expr {[$box yMin] - [$core yMin]}]; set from [$box xMin]; set to [$box xMax]}
      n {set depth [expr {[$core yMax] - [$box yMax]}]; set from [$box xMin]; set to [$box xMax]}
    }
    set along [expr {max(0, max($from - $high, $low - $to))}]
    set best [expr {min($best, hypot($depth, $along) / 1000.0)}]
  }
  return $best
}

# Signal pads go in order from the south-west end of the row to the first
# places whose facing core edge keeps 100 um from every macro; the supply pads
# are spread over what is left. Pads stand 5 um apart, so an I/O filler
# separates every supply pad from its neighbours.
proc place_edge {edge signals supplies} {
  set row [dict get {w IO_WEST e IO_EAST s IO_SOUTH n IO_NORTH} $edge]
  set core [[ord::get_db_block] getCoreArea]
  if {$edge in {w e}} {
    set core_low [expr {[$core yMin] / 1000.0}]
    set core_high [expr {[$core yMax] / 1000.0}]
  } else {
    set core_low [expr {[$core xMin] / 1000.0}]
    set core_high [expr {[$core xMax] / 1000.0}]
  }
  set row_low [expr {$::pad_offset + $::pad_depth}]
  set row_high [expr {$::die - $::pad_offset - $::pad_depth}]
  set width 80
  set space 5
  set taken {}
  set cursor [expr {$row_low + $space}]
  foreach name $signals {
    while {1} {
      if {$cursor + $width > $row_high - $space} {
        error "no place for pad $name on edge $edge"
      }
      set low [expr {max($cursor, $core_low)}]
      set high [expr {min($cursor + $width, $core_high)}]
      if {$low >= $high || [edge_clearance $edge [expr {round($low * 1000)}] [expr {round($high * 1000)}]] >= 100} {
        break
      }
      set cursor [expr {$cursor + 1}]
    }
    place_pad -row $row -location $cursor $name
    lappend taken [list $cursor [expr {$cursor + $width}]]
    set cursor [expr {$cursor + $width + $space}]
  }

  # Free stretches. Each supply pad in turn goes to the stretch that would
  # keep the widest spacing, among those with room left.
  set free {}
  set start $row_low
  foreach span [lsort -real -index 0 $taken] {
    lappend free [list $start [lindex $span 0] 0]
    set start [lindex $span 1]
  }
  lappend free [list $start $row_high 0]
  foreach name $supplies {
    set best -1
    set best_pitch 0
    for {set k 0} {$k < [llength $free]} {incr k} {
      lassign [lindex $free $k] low high count
      set room [expr {int(($high - $low - $space) / ($width + $space))}]
      set pitch [expr {($high - $low) / double($count + 2)}]
      if {$count < $room && $pitch > $best_pitch} {
        set best $k
        set best_pitch $pitch
      }
    }
    if {$best < 0} {
      error "no place for supply pad $name on edge $edge"
    }
    lset free $best 2 [expr {[lindex $free $best 2] + 1}]
  }
  set index 0
  foreach span $free {
    lassign $span low high count
    set pitch [expr {($high - $low) / double($count + 1)}]
    for {set k 1} {$k <= $count} {incr k} {
      set start [expr {round($low + $k * $pitch - $width / 2.0)}]
      place_pad -row $row -location $start [lindex $supplies $index]
      incr index
    }
  }
}

set west_signals {}
foreach bus {fe_cell_re fe_cell_im} {
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend west_signals [port_pad "$bus\[$bit\]"]
  }
}
set south_signals [lmap port {fe_clk fe_valid fe_symbol fe_frame fe_hold} {port_pad $port}]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend south_signals [port_pad "fe_res_data\[$bit\]"]
}
lappend south_signals [port_pad fe_res_valid] [port_pad fe_res_last]
set east_signals [lmap port {
  core_clk rst_n irq ring_clk ring_sdi ring_sdo ring_load
  tap_tck tap_tms tap_tdi tap_tdo tap_trst_n test_mode scan_en
} {port_pad $port}]

place_edge w $west_signals [supply_pads w]
place_edge s $south_signals [supply_pads s]
place_edge e $east_signals [supply_pads e]
place_edge n {} [supply_pads n]

place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# SIGNAL PORTS ON TOPMETAL1
# place_bondpad puts each port on its bond pad's TopMetal2, above the
# specification's top signal layer (TopMetal1; TopMetal2 is for supplies only).
# A signal port's pin is moved onto its pad cell's own 'pad' pin shape on
# TopMetal1, the outer 70 x 3 um strip that the bond pad joins from above.
set top1 [[ord::get_db_tech] findLayer TopMetal1]
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pad_iterm ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad_iterm $iterm
    }
  }
  if {$pad_iterm eq ""} {
    error "signal port [$bterm getName] has no pad"
  }
  # The kit draws the 'pad' pin as one rectangle on every layer from Metal2 to
  # TopMetal2, so the pin's placed outline is its TopMetal1 shape; check that.
  set mterm_box [[$pad_iterm getMTerm] getBBox]
  set found 0
  foreach mpin [[$pad_iterm getMTerm] getMPins] {
    foreach geom [$mpin getGeometry] {
      if {[$geom getTechLayer] eq $top1 && [$geom xMin] == [$mterm_box xMin] && [$geom yMin] == [$mterm_box yMin]
          && [$geom xMax] == [$mterm_box xMax] && [$geom yMax] == [$mterm_box yMax]} {
        set found 1
      }
    }
  }
  if {!$found} {
    error "pad of port [$bterm getName] has no TopMetal1 pin shape spanning its pin"
  }
  set box [$pad_iterm getBBox]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "FLOORPLAN $moved signal ports moved onto their pads' TopMetal1 pin shapes"
global_connect

write_db $build_dir/1_floorplan.odb
