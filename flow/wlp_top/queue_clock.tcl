# Thin the ready queue's gated clock trees
#
# The tree builder hangs a root buffer and two leaf buffers, all BUFx8, below each entry's clock
# gate. Over half of the detailed router's violations lay among the ready queue's registers, where
# a BUFx8 stood beside every three registers (run top-route-3). An entry's 33 registers lie 35 to
# 100 um apart (half-perimeter, placed top of run top-route-3), so the leaves stay; the root
# buffer goes, and the clock gate, one size up, drives the two leaves itself.

source [file join [file dirname [info script]] cone.tcl]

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

# Spread the gates and their leaves over the band's height. Each entry's registers stand across the
# whole queue, so every leaf sat at the centre of its half and every gate between its two: the 128
# gates and 256 leaves packed the band's middle rows to 73 to 85% of their area at x 120 to 140 um,
# under most of the ready queue's detailed-route violations (global route of run top-band-6). A
# leaf's registers span the band's height, so the leaf's longest wire grows by at most half of it;
# the branch balance that follows takes the new arrivals.
# With the read mux in groups, each entry's registers stand together, and the gates and leaves stay
# where the tree builder put them
puts "queue_clock: [llength $clock_cells] gates and leaf buffers left in place"
