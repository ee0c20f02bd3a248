# Five thousand extra hold buffers

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 5000} {incr index} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}
puts "hold_buffers_added: 5000 BUFx2 named hold900000 and up"
