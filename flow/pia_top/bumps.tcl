source flow/pia_top/settings.tcl
read_db $build/2_3_pdn.odb
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# bump rows 50 um apart, centred on the die. Each rail has a bump over each of its
# groups of M9 straps in every row, so the two rails alternate 25 um apart along a row.
set bump_pitch 50.0
set pad_size 16.0
set point_step 2.0
set die_height [um [[$block getDieArea] dy]]
set rows {}
set first [expr {fmod($die_height / 2.0, $bump_pitch)}]
for {set y $first} {$y + $pad_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
  if {$y - $pad_size / 2 >= 0} {
    lappend rows $y
  }
}

set output [open signoff/pia_top.bumps.toml w]
puts $output "# written by flow/pia_top/bumps.tcl from the top's power grid, not edited by hand"
puts $output "\[power\]"
foreach rail {VDD VSS} {
  set points {}
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      foreach y $rows {
        # feed points along the strap under the whole pad, not one point a bump
        for {set offset [expr {-$pad_size / 2}]} {$offset <= $pad_size / 2} {set offset [expr {$offset + $point_step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M9 strap of $rail"
  }
  puts $output "sources.$rail = \[\n  [join $points ",\n  "],\n\]"
  puts "$rail: [llength $points] feed points on M9 straps in [llength $rows] bump rows"
}
close $output
