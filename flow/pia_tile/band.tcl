proc join_group {name cells} {
  set group [[ord::get_db_block] findGroup $name]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
}

# each lane's input side goes to the fence at its input edge, the rest of its path to the feedthrough
proc join_band {} {
  join_group mesh_eb [get_fanout -from [get_ports mesh_eb_in_*] -only_cells -flat]
  join_group mesh_wb [get_fanout -from [get_ports mesh_wb_in_*] -only_cells -flat]
  join_group mesh_feedthrough [get_fanin -to [get_ports {mesh_eb_out_* mesh_wb_out_*}] -only_cells -flat]
}
