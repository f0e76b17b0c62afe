set checkpoint 4_place.odb
source [file dirname [info script]]/open.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and clocks them well before
# the flops. A_CLK and A_BIST_CLK leave the clock net here and join the tree
# beside their read-data registers once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    set root_net([$inst getName]) [[$inst findITerm A_CLK] getNet]
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# CLOCK TREE
# Liberty allows a fanout of 8 on every pin, clock pins included, so leaves
# take at most eight sinks and the trunk gets a buffer every 100 um.
repair_clock_inverters
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets

# SRAM CLOCK BRANCHES
# Each macro gets a buffer on the net that feeds the leaf of most of its
# read-data registers, so the macro sits at the depth of those registers.
proc read_data_leaf {macro} {
  array set votes {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst ne $macro && [[$inst getMaster] isSequential]} {
        incr votes([[[$inst findITerm CLK] getNet] getName])
      }
    }
  }
  set leaf {}
  set most 0
  foreach name [array names votes] {
    if {$votes($name) > $most} {
      set leaf $name
      set most $votes($name)
    }
  }
  return [[ord::get_db_block] findNet $leaf]
}

set branch 0
foreach macro $macros {
  set leaf [read_data_leaf $macro]
  set driver [[$leaf getFirstOutput] getInst]
  set trunk [[$driver findITerm A] getNet]
  foreach pin {A_CLK A_BIST_CLK} {
    [$macro findITerm $pin] connect $trunk
  }
  lassign [[$macro findITerm A_CLK] getAvgXY] found x y
  set name [$macro getName]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$trunk getName] \
    -load_pins [list $name/A_CLK $name/A_BIST_CLK] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clkbuf_sram_$branch -net_name clknet_sram_$branch
  incr branch
}
detailed_placement

# TIMING AFTER THE TREE
# The constraints are read again with the tree in place, and the clocks
# propagate from here on.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3 > $report_dir/cts_latency_pre_repair.txt
foreach corner {slow fast} {
  puts [format "CTS %s before repair wns %.3f tns %.3f hold %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
write_db $build_dir/5_1_cts.odb
