# Each core rail fed from one supply pad only, as if the bond wires of the
# other five were missing: the first bond pad pin of VDD and of VSS, counted
# from the south-west, stays a source. The IR drop in BIST must fail.
foreach name {VDD VSS} {
  set pins {}
  foreach port [[[ord::get_db_block] findNet $name] getBTerms] {
    lappend pins {*}[$port getBPins]
  }
  set pins [lsort -command {apply {{a b} {
    set first [[$a getBBox] xMin]
    set second [[$b getBBox] xMin]
    expr {$first == $second ? [[$a getBBox] yMin] - [[$b getBBox] yMin] : $first - $second}
  }}} $pins]
  foreach pin [lrange $pins 1 end] {
    odb::dbBPin_destroy $pin
  }
}
