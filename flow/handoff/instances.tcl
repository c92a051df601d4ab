# Every instance with its master and connections, supplies included, one line each. The netlist
# reader keeps a slash inside an escaped name as \/, so names are written without the backslash.
proc write_instances {block path} {
  set file [open $path w]
  foreach inst [$block getInsts] {
    set pairs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pairs "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    puts $file [string map {\\/ /} [join [list [$inst getName] [[$inst getMaster] getName] {*}[lsort $pairs]] \t]]
  }
  close $file
}
