# Clock wires keep the fitted layer RC's clock values (flow/layer_rc.tcl). Estimated on M5, as
# before the fit, the tree came 35 ps earlier than at global route, where it lies on M4 to M7,
# and was balanced for wires faster than it got.
# SRAM clock pins are taken off the nets before the tree is built, because the tree builder
# would put them on a macro tree of their own, clocked well ahead of the registers.
# cts_post.tcl hangs them on the register tree again.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_pre: [llength $::sram_clocks] SRAM clock pins taken off the clock nets"
