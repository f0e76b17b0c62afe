# SUPPLY PINS OF THE SPARE CELLS
# global_connect leaves dont_touch instances alone, so the spare cells, which
# are dont_touch from their insertion, kept their VDD and VSS pins on no net
# (the sign-off grid check names them; in the layout their rails abut the row
# rails). This stage clears dont_touch, connects every supply pin by the
# database's global connection rules, sets dont_touch again, and fails if any
# supply pin is left on no net. Placement and routing are not touched.
set build_dir $::env(BUILD_DIR)
read_db $build_dir/$::env(ECO_IN)
set block [ord::get_db_block]

proc open_supply_pins {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $open
}

set before [llength [open_supply_pins $block]]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set open [open_supply_pins $block]
puts "ECO supply: $before supply pins on no net before, [llength $open] after; [llength $held] dont_touch cells kept dont_touch"
if {[llength $open]} {
  puts "ECO supply FAIL: [lrange $open 0 9]"
  exit 1
}
write_db $build_dir/$::env(ECO_OUT)
