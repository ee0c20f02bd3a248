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

# Find the band between the two rows of partitions: returns its bottom and top in database units
proc band_bounds {} {
  set bottom ""
  set top ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "wlp_port"} {
      continue
    }
    if {[$inst getOrient] eq "MX"} {
      set bottom [[$inst getBBox] yMax]
    } else {
      set top [[$inst getBBox] yMin]
    }
  }
  if {$bottom eq "" || $top eq ""} {
    utl::error FLW 845 "band_bounds: no partition found above or below the band"
  }
  return [list $bottom $top]
}

# Spread cells evenly in height between bottom and top (database units), keeping their order from
# south to north and their x. Each cell takes a share of the height in proportion to its area, so
# that a cluster left by global placement becomes an even column; the detailed placer legalizes.
proc spread_by_rank {insts bottom top} {
  set order {}
  set total 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend order [list $inst [expr {([$box yMin] + [$box yMax]) / 2}] $area]
    set total [expr {$total + $area}]
  }
  if {$total <= 0.0} {
    return 0
  }
  set done 0.0
  foreach entry [lsort -integer -index 1 $order] {
    lassign $entry inst centre area
    set height [[$inst getMaster] getHeight]
    set y [expr {round($bottom + ($done + $area / 2.0) / $total * ($top - $bottom) - $height / 2.0)}]
    set y [expr {min(max($y, $bottom), $top - $height)}]
    lassign [$inst getLocation] x old
    $inst setLocation $x $y
    set done [expr {$done + $area}]
  }
  return [llength $order]
}
