# Conduit-ICG clock tree, before the tree

# Estimate clock wires on M5
# The platform estimates clock wires at about 51 ohm/um, while the tree's trunks run on M5 and above
# (19 ohm/um on M5), so the tree builder would otherwise size its buffers and balance its branches
# for wires almost three times as resistive as they are.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock before the tree (R8)
# The tree builder balances macro clock pins with the registers and adds delay buffers to the macro
# branches to do so, while the plan wants the macros to lead the registers that drive them
# (doc/design_review.rst, R8). The pins are taken off here, so that the tree serves the registers
# alone, and flow/cts_post.tcl hangs them on a macro branch of their own, tapped higher in the tree.
set ::conduit_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "cts_pre: [$inst getName]/$pin_name is not connected"
    }
    set net_name [[$iterm getNet] getName]
    if {$net_name ne "clk_core"} {
      error "cts_pre: [$inst getName]/$pin_name is on $net_name, not on clk_core"
    }
    $iterm disconnect
    lappend ::conduit_macro_clock_pins [list [$inst getName] $pin_name]
  }
}
if {[llength $::conduit_macro_clock_pins] != 32} {
  error "cts_pre: [llength $::conduit_macro_clock_pins] macro clock pins taken off clk_core, against 32"
}
puts "cts_pre: [llength $::conduit_macro_clock_pins] macro clock pins taken off clk_core"
