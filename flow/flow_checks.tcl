set checkpoint [expr {[info exists ::env(FLOW_CHECKPOINT)] ? $::env(FLOW_CHECKPOINT) : "4_1_global.odb"}]
source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# CONSTRAINTS
# Every object that the SDC names must exist, and every endpoint must be timed.
tee -quiet -variable sdc_log "read_sdc $::env(SDC)"
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA-\d+\].*not found} $line]} {
    fail "constraint matches nothing: $line"
  }
}
tee -quiet -variable setup_log "check_setup -unconstrained_endpoints"
if {[regexp {There are (\d+) unconstrained endpoints} $setup_log -> count]} {
  fail "$count unconstrained endpoints"
  check_setup -verbose -unconstrained_endpoints
}

# MACROS
# Each macro is placed inside the core, on the manufacturing grid, and clear of
# every other macro and pad.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set fixed {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK" || [string match PAD* $type]} {
    lappend fixed $inst
  }
}
foreach inst $fixed {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  foreach other $fixed {
    if {$other eq $inst} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# SCAN ENABLES
# The functional modes cut the timing of the SCD pins, which holds only while
# every scan flop's SCE pin is on the scan enable that case analysis holds low:
# through buffers to one AND of the test_mode and scan_en pads (synthesis may
# build it as a NAND and an inverter).
proc driver_past_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc scan_enable_gate {net} {
  set gate [driver_past_buffers $net]
  if {$gate ne "" && [string match sg13g2_inv* [[$gate getMaster] getName]]} {
    set gate [driver_past_buffers [[$gate findITerm A] getNet]]
    if {$gate eq "" || ![string match sg13g2_nand2* [[$gate getMaster] getName]]} {
      return ""
    }
  } elseif {$gate eq "" || ![string match sg13g2_and2* [[$gate getMaster] getName]]} {
    return ""
  }
  return $gate
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SCE] getNet]
    if {![dict exists $gates $net]} {
      dict set gates $net [scan_enable_gate $net]
    }
  }
}
set gates [lsort -unique [dict values $gates]]
if {[llength $gates] != 1 || $gates eq ""} {
  fail "scan enables do not come from one AND gate of test_mode and scan_en"
} else {
  set pads {}
  foreach iterm [$gates getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pad [driver_past_buffers [$iterm getNet]]
      lappend pads [expr {$pad eq "" ? "none" : [$pad getName]}]
    }
  }
  if {[lsort $pads] ne {u_pad_scan_en u_pad_test_mode}} {
    fail "the scan enable gate [$gates getName] takes $pads, not the test_mode and scan_en pads"
  }
}

# SUPPLY PINS
# Every supply pin of every instance is on a supply net.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {[incr open_pins] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins not connected"
}

if {$failures} {
  puts "FLOW CHECKS: $failures failed"
  exit 1
}
puts "FLOW CHECKS: passed"
