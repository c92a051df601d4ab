source flow/common/asap7.tcl
source flow/$::env(LEVEL)/settings.tcl
suppress_message STA 1212

proc read_libraries {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach file [corner_libraries SS] {
    read_liberty -corner slow $file
  }
  foreach file [corner_libraries FF] {
    read_liberty -corner fast $file
  }
}

# a constraint that matches nothing stops the stage
proc setup_stage {} {
  global platform sdc dont_use_cells signal_layers clock_layers
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\][^\n]*(not found|no valid objects)[^\n]*} $messages line]} {
    error "$sdc: $line"
  }
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc open_stage {stage} {
  global build
  read_libraries
  read_db $build/$stage.odb
  setup_stage
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# unconstrained endpoints, open supplies and misplaced macros, as a list of faults
proc stage_faults {} {
  set block [ord::get_db_block]
  set faults {}

  # scan inputs stay open until the chains are stitched and are counted apart
  utl::teeStringBegin
  check_setup -verbose
  set report [utl::teeStringEnd]
  set open_scan 0
  set heading ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
      if {![string match "*unconstrained endpoints*" $heading]} {
        lappend faults $heading
      }
    } elseif {[string match "*unconstrained endpoints*" $heading] && [regexp {^\s+(\S+)/SI$} $line -> name]} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan
      } else {
        lappend faults "unconstrained endpoint $name/SI"
      }
    } elseif {[string match "*unconstrained endpoints*" $heading] && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend faults "unconstrained endpoint $name"
    }
  }
  puts "$open_scan scan inputs are open until the chains are stitched"

  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supply
      }
    }
    if {[[$inst getMaster] isBlock]} {
      set core [$block getCoreArea]
      set box [$inst getBBox]
      if {![$inst isPlaced] || [$inst getOrient] ni {R0 MY}
          || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] is unplaced, turned or outside the core"
      }
    }
  }
  if {$open_supply > 0} {
    lappend faults "$open_supply supply pins are unconnected"
  }
  return $faults
}
