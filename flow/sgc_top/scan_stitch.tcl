# =============================================================================
# scan_stitch.tcl : top chains, lockup latches on the ungated clock
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. scripts scan_stitch.tcl]

# A lockup latch takes the clock net of the flop before it, which at the top
# was the gated clock of a switch write register. The latch stands beside the
# register file in the west strip, and repair then cloned that clock gate
# there, so the gate's enable ran from fab1_wr_ready across the die
# (-500.1 ps in run top-r3). The latch is moved onto the clock port's net.
# In shift, scan_en opens every clock gate, so the latch sees the same edges.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $clock_net
    utl::info FLW 918 "[$inst getName] clocked from [$clock_net getName]"
  }
}
