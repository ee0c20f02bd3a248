# Balance cfg_clk to core_clk

# cfg_clk comes from the source of core_clk and its registers exchange data with core_clk registers
# with no exception, so both trees should reach their registers at one mean arrival. The cfg tree
# has a few hundred sinks and comes out shorter than the core tree, so delay its root by buffers
# until the two means meet at the slow corner. Each buffer adds about 15 ps there. The means leave out the partitions and the SRAMs,
# as the port budgets do.
set balance_corner slow
set balance_cell BUFx4_ASAP7_75t_R
set balance_tolerance 8
set balance_limit 40

proc root_clock_net {mux} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "$mux.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  utl::error FLW 831 "no clock root cell under $mux"
}

set core_mean [mean_clock_arrival core_clk $balance_corner]
set cfg_mean [mean_clock_arrival cfg_clk $balance_corner]
puts [format "Clock balance: core_clk mean %.1f ps, cfg_clk mean %.1f ps before" $core_mean $cfg_mean]
set added 0
while {$core_mean - $cfg_mean > $balance_tolerance && $added < $balance_limit} {
  set net [root_clock_net u_cfg_clock_mux]
  set driver [$net getFirstOutput]

  # Put the buffer between the root and all its loads, in the database, as the branch balance does
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_cell] cfg_balance_$added]
  set delayed [odb::dbNet_create $block cfg_balance_net_$added]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  incr added
  set cfg_mean [mean_clock_arrival cfg_clk $balance_corner]
}
puts [format "Clock balance: %d buffers at the cfg_clk root, cfg_clk mean %.1f ps after" $added $cfg_mean]
if {$core_mean - $cfg_mean > $balance_tolerance} {
  utl::warn FLW 832 "cfg_clk is still [format %.1f [expr {$core_mean - $cfg_mean}]] ps ahead of core_clk"
}
