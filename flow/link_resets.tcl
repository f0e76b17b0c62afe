# LINK RESET ASSERTION PATHS IN REPAIR
# The front-end soft reset and tap_trst_n clear the link groups through
# request synchronizers of the link's own clock, so each link reset falls
# just after a clock edge and its paths through the clear arcs of the link
# registers into other reset groups must meet that clock. The timer leaves
# clear arcs off, so the stages that repair timing turn them on and keep only
# those paths:
# - from the request synchronizers to registers outside the link group (a
#   register that the same link reset clears is held in reset);
# - not from the pads, the soft-reset registers or the reset synchronizers,
#   whose clears are asynchronous (rst_n, tap_trst_n, the soft resets clear
#   both groups at once) or which never fall on a clock edge (a reset
#   synchronizer falls only through its clear).
# Sourced after the constraints are read. metrics/link_resets.tcl measures the
# same paths on the final database in every mode and corner.
set sta_preset_clear_arcs_enabled 1

set link_requests [dict create \
  {u_resets.u_core_link.sync*} {u_resets.fe_request_synced_n*} \
  {u_resets.u_core_tap_link.sync*} {u_resets.tap_link_request_synced_n* u_resets.tck_link_request_core_n*} \
  {u_resets.u_tck_link.sync*} {u_resets.tck_link_request_synced_n* u_resets.tap_link_request_tck_n*}]

# The reset logic's registers, and the request synchronizers among them
array set reset_names {}
foreach cell [get_cells -quiet {u_resets.* core_soft_reset* fe_soft_reset*}] {
  set reset_names([get_full_name $cell]) 1
}
array set request_names {}
dict for {link requests} $link_requests {
  foreach pattern $requests {
    set cell [get_cells -quiet $pattern]
    if {[llength $cell] != 1} {
      error "link reset request synchronizer $pattern not found"
    }
    set request_names([get_full_name $cell]) 1
  }
}
set cleared_outputs {}
set asynchronous_sources {}
foreach register [all_registers -cells] {
  if {[llength [get_pins -quiet -of_objects $register -filter "name == RESET_B"]] == 0} {
    continue
  }
  set name [get_full_name $register]
  set outputs [get_pins -quiet -of_objects $register -filter "direction == output"]
  dict set cleared_outputs $name $outputs
  if {[info exists reset_names($name)] && ![info exists request_names($name)]} {
    lappend asynchronous_sources $register
  }
}
if {[llength $asynchronous_sources] < 10 || [dict size $cleared_outputs] == 0} {
  error "link reset paths: reset registers or cleared outputs not found"
}
# A path from a pad reaches a register output only through a clear arc; a path
# from a register starts at its own output, which is left out of its list.
set_false_path -from [get_ports {rst_n tap_trst_n test_mode}] -through [concat {*}[dict values $cleared_outputs]]
foreach source $asynchronous_sources {
  set name [get_full_name $source]
  set_false_path -from $source -through [concat {*}[dict values [dict remove $cleared_outputs $name]]]
}

# Paths that end in the link group itself
dict for {link requests} $link_requests {
  set sync_q [get_pins -of_objects [get_cells $link] -filter "name == Q"]
  set sta_preset_clear_arcs_enabled 0
  set group {}
  foreach pin [get_fanout -from $sync_q -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "RESET_B"} {
      lappend group [get_cells -of_objects $pin]
    }
  }
  set sta_preset_clear_arcs_enabled 1
  if {[llength $group] == 0} {
    error "link reset $link clears no register"
  }
  set_false_path -from [get_cells $requests] -to $group
  puts "LINK RESETS $link: [llength $group] registers in the group"
}
