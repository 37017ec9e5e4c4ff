# Supply nets of every instance, and the checks that every supply pin is on one
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Before legalization no cell sits on a rail, so the grid is then checked alone
proc check_supplies {{cells_on_rails 1}} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$loose ne {}} {
    error "[llength $loose] supply pins on no net, first [lrange $loose 0 4]"
  }
  foreach net {VDD VSS} {
    if {$cells_on_rails} {
      check_power_grid -net $net -error_file $::result_dir/grid_$net.rpt
    } else {
      check_power_grid -net $net -floorplanning -error_file $::result_dir/grid_$net.rpt
    }
  }
}
