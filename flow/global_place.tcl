set checkpoint 3_pdn.odb
source [file dirname [info script]]/open.tcl
read_sdc $::env(FLOW_SDC)

# CELLS KEPT OUT OF REPAIR
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

# TRACKER REGION
# The frame tracker reads the front-end FIFO and the class map on the west and
# south sides and feeds the interpolators in the band north of the
# accumulator strip. Left free, global placement splits its registers on both
# sides of u_acc.u_chan[0], and its paths and many nets then cross the macro.
# Its registers (the only cells that keep the unit's name after flat synthesis)
# are held in a region west of that macro, as tall as the macro. The region is
# of the inclusive type, but legalization keeps every cell that is not a member
# out of it, so the tracker's logic gathers around its edges.
set block [ord::get_db_block]
set chan [$block findInst {u_acc.u_chan\[0\].u_sram.u_macro}]
set chan_box [$chan getBBox]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tracker_region [odb::dbRegion_create $block tracker_region]
$tracker_region setRegionType INCLUSIVE
odb::dbBox_create $tracker_region [expr {[$core xMin] + int(26.88 * $dbu)}] [$chan_box yMin] \
  [expr {[$chan_box xMin] - int(26.0 * $dbu)}] [$chan_box yMax]
set tracker_group [odb::dbGroup_create $tracker_region tracker_group]
set tracker_count 0
foreach inst [$block getInsts] {
  if {[string match u_fe.u_tracker.* [$inst getName]]} {
    $tracker_group addInst $inst
    incr tracker_count
  }
}
if {$tracker_count == 0} {
  error "no frame tracker registers found for the tracker region"
}
puts "REGION tracker_region: $tracker_count registers"

# GLOBAL PLACEMENT
# The core holds few cells outside the macros, so a high density keeps each
# unit's cells together and the nets short. The resizer inside timing-driven
# placement stops with RSZ-2008 (wire step options empty) when it buffers
# core_link_rst_n, whose loads lie inside and outside the region, so that net
# is kept from it here; the electrical repair after placement buffers it.
set region_net [get_nets core_link_rst_n]
set_dont_touch $region_net
global_placement -density 0.7 {*}$::env(GPL_ARGS)
unset_dont_touch $region_net

# TIE CELLS
# Synthesis leaves one tie cell for each constant. Every flop without a reset
# ties its RESET_B high, so the high side is shared: one tie cell for up to
# eight pins in a 40 um bin. The few low pins get a tie each.
repair_tie_fanout -separation 5 [lindex [get_lib_pins sg13g2_tielo/L_LO] 0]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_count 0
foreach tie [$block getInsts] {
  if {[[$tie getMaster] getName] ne "sg13g2_tiehi"} {
    continue
  }
  set net [[$tie findITerm L_HI] getNet]
  array unset groups
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $tie} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend groups([expr {$x / 40000}],[expr {$y / 40000}]) [list $x $y $iterm]
  }
  foreach key [array names groups] {
    set loads [lsort -integer -index 0 $groups($key)]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set chunk [lrange $loads $first [expr {$first + 7}]]
      set sum_x 0
      set sum_y 0
      foreach member $chunk {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      incr tie_count
      set shared [odb::dbInst_create $block $tie_master "tie_high_$tie_count"]
      $shared setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
      $shared setPlacementStatus PLACED
      set shared_net [odb::dbNet_create $block "tie_high_net_$tie_count"]
      [$shared findITerm L_HI] connect $shared_net
      foreach member $chunk {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $shared_net
      }
    }
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts "TIE $tie_count shared tie-high cells"
global_connect

# SCAN CHAINS
# The chains are ordered on legal positions: global placement leaves some
# cells on the macros, and a chain through them would cross a strip.
detailed_placement
source [file dirname [info script]]/scan_stitch.tcl

write_db $build_dir/4_1_global.odb
