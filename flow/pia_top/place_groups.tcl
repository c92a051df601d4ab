proc fence { name insts x0 y0 x1 y1 } {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# the first register met from a net, through buffers and inverters
proc register_on { net direction } {
  set seen {}
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if { $net in $seen } {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne $direction } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] } {
        return $inst
      }
      if { [regexp {^(BUF|INV|HB)} [$master getName]] } {
        foreach next [$inst getITerms] {
          if { [$next getIoType] ne $direction && [$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "SIGNAL" } {
            lappend frontier [$next getNet]
          }
        }
      }
    }
  }
  error "no register on net [[lindex $seen 0] getName]"
}

# every cell of the module instance that holds the given cell
proc module_cells { inst } {
  set name [$inst getName]
  set prefix [string range $name 0 [string last / $name]]
  if { $prefix eq "" } {
    error "$name is not inside a module instance"
  }
  set cells {}
  foreach other [[ord::get_db_block] getInsts] {
    if { [string first $prefix [$other getName]] == 0 } {
      lappend cells $other
    }
  }
  return $cells
}

# feeder stages
# The pia_feeder that drives tile 0's link input and the one that takes tile
# 7's link output are found through those pins. A feeder holds its stages as
# registers valid_q[i], kind_q[i] and data_q[i], stage 0 at its input, where
# synthesis names the last stage's registers after the output ports they drive
# (out_valid, out_kind, out_data). Each stage is fenced in a box sized for half
# density just below the tile row, the stages spread evenly between the middle
# of the die and the end tile.
foreach {side tile pin direction end_x} [list west $tile_first {rec_in_kind[0]} OUTPUT $end_column \
                                               east $tile_last {rec_out_kind[0]} INPUT $row_east] {
  set register [register_on [[$tile findITerm $pin] getNet] $direction]
  set stages [dict create]
  set outputs {}
  foreach inst [module_cells $register] {
    set name [string map {\\ {}} [$inst getName]]
    if { [regexp {(valid|kind|data)_q\[([0-9]+)\]} $name -> field stage] } {
      dict lappend stages $stage $inst
    } elseif { [regexp {/out_(valid|kind|data)(\[[0-9]+\])?\$} $name] } {
      lappend outputs $inst
    }
  }
  if { [llength $outputs] > 0 } {
    set last [expr { [llength [dict keys $stages]] }]
    if { [dict exists $stages $last] } {
      error "$side feeder: stage $last found both by index and by output name"
    }
    dict set stages $last $outputs
  }
  set order [lsort -integer [dict keys $stages]]
  if { $side eq "east" } {
    set order [lreverse $order]
  }

  set count [llength $order]
  set hop [expr { abs($center - $end_x) / ($count + 1.0) }]
  if { $hop > $feeder_spacing_limit } {
    error [format "%s feeder has %d stages, %.1f um apart, above the %.1f um limit" $side $count $hop $feeder_spacing_limit]
  }
  set index 1
  foreach stage $order {
    set members [dict get $stages $stage]
    set area 0.0
    foreach inst $members {
      set area [expr { $area + [area_of [$inst getMaster]] }]
    }
    set side_length [snap_up [expr { sqrt(2.0 * $area) }] $row_height]
    set x [expr { $center + ($end_x - $center) * $index / ($count + 1.0) }]
    set x0 [snap_up [expr { $x - $side_length / 2 }] $grid_x]
    set y1 [expr { $strip_height - $macro_halo }]
    fence feeder_${side}_$stage $members $x0 [expr { $y1 - $side_length }] [expr { $x0 + $side_length }] $y1
    puts [format "%s feeder stage %s: %d cells at x %.1f um, hops of %.1f um" $side $stage [llength $members] $x $hop]
    incr index
  }
}

# mesh output ports in the end columns, found from their output pins
foreach {side port x0 x1} [list west mesh_wb_out_valid $core_margin_x $end_column \
                                east mesh_eb_out_valid $row_east [expr { $die_width - $core_margin_x }]] {
  set register [register_on [[$block findBTerm $port] getNet] OUTPUT]
  fence end_column_$side [module_cells $register] $x0 $strip_height $x1 [expr { $die_height - $core_margin_y }]
}
