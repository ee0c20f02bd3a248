# Clock gate drive

# Size each clock gate for its registers. Synthesis maps every gate to an ICGx1, which drove the
# launcher's return-slot registers with 129.8 ps of slew at TT against 60 ps (run top-signoff-5).
# Gates that the tree preparation places beside an SRAM are sized there again.
set block [ord::get_db_block]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }

  # Pick the drive from the sink count
  if {$sinks >= 100} {
    set size x5
  } elseif {$sinks >= 50} {
    set size x3
  } elseif {$sinks >= 25} {
    set size x2
  } else {
    continue
  }
  set master [[ord::get_db] findMaster ICG${size}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 920 "gate_drive: no ICG${size}_ASAP7_75t_R in the libraries"
  }
  $inst swapMaster $master
  incr resized
}
puts "Clock gates: $resized gates with 25 or more registers resized, legalized after the tree"
