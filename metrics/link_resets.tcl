# LINK RESET ASSERTION PATHS
# The front-end soft reset and tap_trst_n reach the link synchronizers
# u_core_link, u_core_tap_link and u_tck_link through request synchronizers of
# the link's own clock, so each link reset falls just after an edge of that
# clock. From there the change travels through asynchronous clear arcs (the
# synchronizer's flops, then every register of the link group) into logic that
# registers of another reset group capture. Sign-off checks recovery and
# removal at the clear pins but does not time through clear arcs, so these
# paths are timed here: one corner and one mode a session, the clear arcs
# enabled, from the request synchronizers' clock pins through the link
# synchronizer's output to every endpoint outside the link group. In the shift and capture modes
# test_mode is 1 and the links take rst_n, so no such path exists there.
source [file dirname [info script]]/../flow/config.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count [expr {min([info exists ::env(THREADS)] ? $::env(THREADS) : 4, 4)}]

# ONE CORNER
set corner_libs(typical) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach macro $macros {
  lappend corner_libs(typical) [macro_view $macro lib _typ_1p20V_25C.lib]
}
if {![info exists corner_libs($corner)]} {
  error "no corner $corner"
}
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(METRICS_DB)
source [file dirname [info script]]/../flow/layers.tcl

set edit ""
if {[info exists ::env(METRICS_EDIT)] && $::env(METRICS_EDIT) ne ""} {
  set edit $::env(METRICS_EDIT)
  source $edit
}

read_sdc [file dirname [info script]]/../constraints/$mode.sdc
if {[llength [get_cells -quiet clkbuf*]] > 0} {
  set_propagated_clock [all_clocks]
}
set spef $::env(METRICS_RUN)/parasitics_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted parasitics $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics estimate"
}

# LINKS: name, launching request synchronizers (synthesis names each output
# flop of mer_sync after the net it drives), link synchronizer output flop
set links {
  core_link {u_resets.fe_request_synced_n*}
    {u_resets.u_core_link.sync*}
  core_tap_link {u_resets.tap_link_request_synced_n* u_resets.tck_link_request_core_n*}
    {u_resets.u_core_tap_link.sync*}
  tck_link {u_resets.tck_link_request_synced_n* u_resets.tap_link_request_tck_n*}
    {u_resets.u_tck_link.sync*}
}
set expect_paths [expr {$mode in {func bist tap}}]

set lines [list "link reset assertion paths, mode $mode, corner $corner, database $::env(METRICS_DB), commit $::env(METRICS_COMMIT), $parasitics"]
if {$edit ne ""} {
  lappend lines "edited by $edit"
}
set failed 0
set worst_reports {}
foreach {link from_pattern through_pattern} $links {
  set from_cells [get_cells -quiet $from_pattern]
  set through_cells [get_cells -quiet $through_pattern]
  if {[llength $from_cells] != [llength $from_pattern] || [llength $through_cells] != 1} {
    lappend lines "$link FAIL: request synchronizers or link synchronizer not found ($from_pattern; $through_pattern)"
    set failed 1
    continue
  }
  set from_pins [get_pins -of_objects $from_cells -filter "name == CLK"]
  set through_pin [get_pins -of_objects $through_cells -filter "name == Q"]
  # The link group: registers whose clear the link reset drives, found with the
  # clear arcs off, where the reset tree ends at the clear pins. A path that
  # ends in the group does not count, since its endpoint is held in reset.
  set sta_preset_clear_arcs_enabled 0
  array unset group
  foreach pin [get_fanout -from $through_pin -endpoints_only -flat] {
    if {[regexp {^(.*)/RESET_B$} [get_full_name $pin] -> instance]} {
      set group($instance) 1
    }
  }
  set sta_preset_clear_arcs_enabled 1
  if {[array size group] > 0} {
    lappend lines "$link: the link reset clears [array size group] registers"
  } elseif {$expect_paths} {
    lappend lines "$link FAIL: the link reset clears no register"
    set failed 1
    continue
  } else {
    lappend lines "$link: the link reset reaches no clear (test_mode 1: the link takes rst_n)"
  }
  foreach {delay label} {max setup min hold} {
    set ends [find_timing_paths -from $from_pins -through $through_pin -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1]
    set count 0
    set worst ""
    set worst_end ""
    array unset clocks
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      regexp {^(.*)/[^/]*$} [get_full_name [get_property $end endpoint]] -> instance
      if {[info exists group($instance)]} {
        continue
      }
      incr count
      set clock [get_property [get_property $end endpoint_clock] full_name]
      incr clocks($clock)
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [get_property $end endpoint]]
      }
    }
    set by_clock {}
    foreach clock [lsort [array names clocks]] {
      lappend by_clock "$clock $clocks($clock)"
    }
    if {$count == 0} {
      if {$expect_paths} {
        lappend lines "$link $label FAIL: no timed path from the request synchronizers through the link synchronizer"
        set failed 1
      } else {
        lappend lines "$link $label: no timed path (test_mode 1: the link takes rst_n)"
      }
      continue
    }
    set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    lappend lines [format "%s %s %s: %d endpoints (%s), worst slack %.3f ns at %s" $link $label $verdict \
      $count [join $by_clock ", "] $worst $worst_end]
    if {$delay eq "max"} {
      lappend worst_reports $link $from_pins $through_pin $worst_end
    }
  }
}
lappend lines "LINK RESETS [expr {$failed ? "FAIL" : "PASS"}]: mode $mode, corner $corner"

file mkdir $::env(METRICS_OUT)
set name link_resets_${mode}_$corner
set report [open $::env(METRICS_OUT)/$name.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
file delete $::env(METRICS_OUT)/${name}_paths.txt
foreach {link from_pins through_pin worst_end} $worst_reports {
  report_checks -from $from_pins -through $through_pin -to $worst_end -path_delay max -fields {fanout cap slew} \
    -digits 3 >> $::env(METRICS_OUT)/${name}_paths.txt
}
exit $failed
