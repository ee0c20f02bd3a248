# Open scan input inside chain 1

# Walk back ten flops from scan_out[1]
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[1]}] getNet]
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

# Leave its SI unconnected
[$inst findITerm SI] disconnect
puts "scan_chain_cut: SI of [$inst getName] is unconnected"
