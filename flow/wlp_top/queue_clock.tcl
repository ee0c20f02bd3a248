# Thin the ready queue's gated clock trees
#
# The tree builder hangs a root buffer and two leaf buffers, all BUFx8, below each entry's clock
# gate. Over half of the detailed router's violations lay among the ready queue's registers, where
# a BUFx8 stood beside every three registers (run top-route-3). An entry's 33 registers lie 35 to
# 100 um apart (half-perimeter, placed top of run top-route-3), so the leaves stay; the root
# buffer goes, and the clock gate, one size up, drives the two leaves itself.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
set thinned 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ready_queue\.g_entry\\?\[[0-9]+\\?\]\.u_gate\.icg$} [$inst getName]]} {
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  set root [lindex $loads 0]
  set root_net [[$root findITerm Y] getNet]
  set leaves {}
  set plain 1
  foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] eq $root} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $iterm
    } else {
      set plain 0
    }
  }
  # Only a root that drives nothing but leaf buffers goes
  if {!$plain || [llength $leaves] == 0} {
    continue
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $gate_net
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $gate_master
  $inst setDoNotTouch $kept
  incr thinned
}
if {$thinned == 0} {
  utl::error FLW 902 "queue_clock: no root buffer found below the ready queue's entry clock gates"
}
puts "queue_clock: root buffers removed below $thinned entry clock gates, which are now ICGx2"
