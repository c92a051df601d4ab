set limit 28.0

proc fail {message} {
  puts stderr "slvt_share: FAIL: $message"
  exit 1
}

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
  fail "DB names no readable database"
}
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(DB) holds no design"
}

# standard cells only, without taps, fill and decap
set counts [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    fail "can't tell the threshold voltage of [$inst getName] ($name)"
  }
  dict incr counts $flavour
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} {
  fail "no standard cells in $::env(DB)"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %s %s: %d cells, %d LVT, %d SLVT, %d RVT, SLVT %.2f%% (limit %.0f%%)" \
  [$block getName] $::env(DB) $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] $share $limit]
if {$share > $limit} {
  fail [format "SLVT share %.2f%% is above %.0f%%" $share $limit]
}
puts "slvt_share: PASS"
