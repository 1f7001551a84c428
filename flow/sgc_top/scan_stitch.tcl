# =============================================================================
# scan_stitch.tcl : top chains, lockup latches on the ungated clock
# =============================================================================

# The top cuts its clock branch groups into pieces of 150 flops, half the
# shared script's size, because its last chain also takes every clk_axil flop
# and with 300-flop pieces reached 1,545 flops once the switch's write stages
# were added. The shared script keeps its own size for the partitions, whose
# databases were built with it, so the top sets the value as that script
# assigns it.
proc sgc_top_piece_size {name element operation} {
  upvar 1 $name size
  set size 150
}
trace add variable piece_flops write sgc_top_piece_size

source [file join [file dirname [file normalize [info script]]] .. scripts scan_stitch.tcl]

trace remove variable piece_flops write sgc_top_piece_size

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
