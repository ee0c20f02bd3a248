# One core_clk leaf net moved onto the clock port

# Take the registers of the first leaf buffer that core_clk drives
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  if {[string match clkbuf_leaf_*_core_clk $inst]} {
    set leaf [$block findInst $inst]
    break
  }
}
set leaf_net [[$leaf findITerm Y] getNet]

# Connect its loads straight to the port, so that they bypass the tree
set moved 0
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $port_net
    incr moved
  }
}
puts "clock_tree_bypass: $moved clock pins of [$leaf getName] moved onto core_clk"
