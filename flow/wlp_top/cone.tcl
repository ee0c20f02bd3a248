# Logic cones for placement groups

# List the cells that drive the signal inputs of an instance
proc cone_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach source [$net getITerms] {
      if {[$source isOutputSignal]} {
        lappend drivers [$source getInst]
      }
    }
  }
  return $drivers
}

# Tell whether a combinational cell feeds only the group, or the instances it serves
proc cone_member {inst group served} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set sink [$load getInst]
      if {[$sink getGroup] ne $group && $sink ni $served} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# Walk back from the drivers of a set of pins and add to the group every cell whose loads all lie
# in it, until a register, a macro, a port or a cell that also feeds logic elsewhere. Returns the
# count added.
proc grow_cone {group candidates served} {
  set cone 0
  while {[llength $candidates] > 0} {
    set next {}
    set added 0
    foreach inst [lsort -unique $candidates] {
      if {[cone_member $inst $group $served]} {
        $group addInst $inst
        incr cone
        incr added
        lappend next {*}[cone_drivers $inst]
      } elseif {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
        lappend next $inst
      }
    }
    if {$added == 0} {
      break
    }
    set candidates $next
  }
  return $cone
}

# Sum the cell area of a group in um2
proc group_area {group} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
