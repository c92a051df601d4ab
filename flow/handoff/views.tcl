source flow/common/asap7.tcl
suppress_message STA 1212

set level $::env(LEVEL)
set stage $::env(STAGE)
set out $::env(OUT)
set database build/$level/$stage.odb
file mkdir $out

# units and the kit's via resistance for the extraction
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $database
source $platform/setRC.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# abstract
# The tile's clock pin is a plain signal in its own database, while the top holds it as a
# clock from the tile's Liberty, so the abstract declares it USE CLOCK.
if {$level eq "pia_tile"} {
  [$block findBTerm core_clk] setSigType CLOCK
}
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# netlists
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
    dict set physical [$master getName] 1
  }
}
puts "physical cells left out of $level.v: [dict keys $physical]"
write_verilog -remove_cells [dict keys $physical] $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_lvs.v

# parasitics, one extraction since the kit's rules hold a single corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${level}_slow.spef

# pin order
proc microns {value} {
  return [format %.3f [expr {double($value) / $::micron}]]
}

set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bus $name
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> bus bit
  set use [string tolower [$bterm getSigType]]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set side area
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      }
      if {$use eq "signal" && $side eq "area"} {
        error "$name has a shape away from the die edge"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set along [expr {$side in {west east} ? $y : $x}]
      set rank [lsearch {west north east south area} $side]
      lappend rows [list $rank $along $name $bus $bit [string tolower [$bterm getIoType]] $use $side \
        [[$box getTechLayer] getName] [microns $x] [microns $y] [microns [$box getDX]] [microns [$box getDY]]]
    }
  }
  if {$shapes == 0} {
    error "$name has no pin shape"
  }
}

set file [open $out/${level}_pins.tsv w]
puts $file "# source $database, written by flow/handoff/views.tcl. Positions are shape centres in um, each edge in\
  ascending order from the south-west corner."
puts $file [join {pin bus bit direction use side layer x_um y_um width_um height_um} \t]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  puts $file [join [lrange $row 2 end] \t]
}
close $file
puts "[llength $rows] pin shapes of [llength [$block getBTerms]] pins"

# scan chains, traced from each scan_in port through the database
proc cell_row {inst} {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  set kind [expr {[string match DLL* $master] ? "lockup latch" : "flop"}]
  return [list [string map {\\ ""} [$inst getName]] $kind $master [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# the pins that continue a chain from a net, through buffers and delay cells
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* [$master getName]]) || ($pin eq "D" && [string match DLL* [$master getName]])
          || ([$master isBlock] && [string match scan_in* $pin])} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# the top's tile elements are placed from the tile's own listing, shifted to each tile's origin
set tile_chains {}
if {[info exists ::env(TILE_SCAN)]} {
  set listing [open $::env(TILE_SCAN)]
  while {[gets $listing line] >= 0} {
    if {[string match #* $line] || [string match chain\t* $line]} {
      continue
    }
    lassign [split $line \t] chain position element kind master x y
    dict lappend tile_chains $chain [list $element $kind $master $x $y]
  }
  close $listing
}

set starts {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend starts [list $chain $bterm]
  }
}
set summary {}
set order {}
foreach start [lsort -integer -index 0 $starts] {
  lassign $start chain bterm
  set net [$bterm getNet]
  set elements {}
  while {true} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      error "chain $chain has [llength $next] successors after [expr {[llength $elements] ? [lindex $elements end 0] : [$bterm getName]}]"
    }
    if {[string match *dbBTerm* $next]} {
      set scan_out [$next getName]
      break
    }
    set inst [$next getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {^scan_in\[(\d+)\]$} [[$next getMTerm] getName] -> tile_chain
      if {![dict exists $tile_chains $tile_chain] || [$inst getOrient] ne "R0"} {
        error "[$inst getName]: no listing of tile chain $tile_chain, or not in R0"
      }
      set tile [string map {\\ ""} [$inst getName]]
      lassign [$inst getLocation] x0 y0
      foreach element [dict get $tile_chains $tile_chain] {
        lassign $element name kind master x y
        lappend elements [list $tile/$name $kind $master [microns [expr {round($x * $micron) + $x0}]] \
          [microns [expr {round($y * $micron) + $y0}]]]
      }
      set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
    } else {
      lappend elements [cell_row $inst]
      set net [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
    }
    if {$net eq "NULL" || [llength $elements] > 100000} {
      error "chain $chain breaks off after [lindex $elements end 0]"
    }
  }
  set flops [llength [lsearch -all -index 1 $elements flop]]
  set latches [lmap element $elements { expr {[lindex $element 1] eq "flop" ? [continue] : [lindex $element 0]} }]
  dict set summary $chain [list [$bterm getName] $scan_out $flops [expr {$flops % 2 ? "yes" : "no"}] $latches]
  set position 0
  foreach element $elements {
    lappend order [list $chain [incr position] {*}$element]
  }
}

# the flow's listing must hold the same chains in the same order
set chains_file $::env(CHAINS)
set listed {}
set chain ""
set listing [open $chains_file]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) flops (\d+) inverting (yes|no)$} $line -> chain scan_in scan_out flops inverting]} {
    dict set listed $chain header [list $scan_in $scan_out $flops $inverting]
    dict set listed $chain elements {}
  } elseif {$line ne "" && $chain ne ""} {
    dict with listed $chain {
      lappend elements [string map {\\ ""} $line]
    }
  } elseif {$line ne ""} {
    error "$chains_file: element before the first chain header: $line"
  }
}
close $listing
if {[lsort [dict keys $listed]] ne [lsort [dict keys $summary]]} {
  error "$chains_file lists chains [dict keys $listed], the database has [dict keys $summary]"
}
dict for {chain fields} $summary {
  if {[dict get $listed $chain header] ne [lrange $fields 0 3]} {
    error "$chains_file: chain $chain is listed as [dict get $listed $chain header], traced as [lrange $fields 0 3]"
  }
  set traced [lmap row $order { expr {[lindex $row 0] == $chain ? [lindex $row 2] : [continue]} }]
  if {[dict get $listed $chain elements] ne $traced} {
    error "$chains_file: chain $chain differs from the database's order"
  }
}

set file [open $out/${level}_scan_chains.tsv w]
puts $file "# traced in $database and checked against $chains_file, written by flow/handoff/views.tcl.\
  Flops are SDFH cells with an inverting QN output, and lockup latches are open while core_clk is low."
puts $file [join {chain scan_in scan_out flops inverting lockup_latches} \t]
dict for {chain fields} $summary {
  lassign $fields scan_in scan_out flops inverting latches
  puts $file [join [list $chain $scan_in $scan_out $flops $inverting [join $latches " "]] \t]
}
close $file

set file [open $out/${level}_scan_order.tsv w]
puts $file "# traced in $database and checked against $chains_file, written by flow/handoff/views.tcl.\
  Position 1 is next to scan_in, and x and y are cell centres in um."
puts $file [join {chain position element kind master x_um y_um} \t]
foreach row $order {
  puts $file [join $row \t]
}
close $file
puts "[dict size $summary] scan chains, [llength $order] elements"
