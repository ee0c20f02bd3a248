# Open scan enable on one flop of chain 2

# Walk back ten flops from scan_out[2]
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[2]}] getNet]
set flops 0
while {$flops < 10} {
  set inst [[$net getFirstOutput] getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    set net [[$inst findITerm SI] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
}

# Leave its SE unconnected, so that the chain still traces but cannot shift
[$inst findITerm SE] disconnect
puts "scan_enable_cut: SE of [$inst getName] is unconnected"
