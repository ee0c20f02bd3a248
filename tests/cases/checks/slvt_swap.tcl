# Half the RVT cells swapped to SLVT

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> stem] || [incr count] % 2} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_swap: $swapped cells swapped to SLVT"
