# Thin the ready queue's gated clock trees
#
# The tree builder hangs a root buffer and two leaf buffers, all BUFx8, below each entry's clock
# gate. Over half of the detailed router's violations lay among the ready queue's registers, where
# a BUFx8 stood beside every three registers (run top-route-3). The leaves stay; the root buffer
# goes, and the clock gate, one size up, drives the two leaves itself.


set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
set thinned 0
set clock_cells {}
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
  lappend clock_cells $inst {*}[lmap iterm $leaves {$iterm getInst}]
}
if {$thinned == 0} {
  utl::error FLW 902 "queue_clock: no root buffer found below the ready queue's entry clock gates"
}
puts "queue_clock: root buffers removed below $thinned entry clock gates, which are now ICGx2"

# The gates and their leaves stay where the tree builder put them. They were once spread over the
# band's height, when each entry's registers stood across the whole queue and the tree builder had
# packed all 128 gates and 256 leaves into the band's middle rows (global route of run
# top-band-6). With the read mux in groups of eight entries each entry's registers stand in a strip
# of about 37 by 4 um (run top-queue-2), and its gate and leaves beside them.
puts "queue_clock: [llength $clock_cells] gates and leaf buffers left where the tree builder put them"
