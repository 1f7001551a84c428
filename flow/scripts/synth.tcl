# =============================================================================
# synth.tcl : stock synthesis with clock gates on wide enables
# =============================================================================

# Clock gates are inferred just ahead of flop mapping. This procedure takes the
# place of dfflibmap in the stock script, as 'yosys -import' keeps a command
# that exists already. SE is tied low here and joined to scan_en after the
# floorplan, together with the scan flops.
proc dfflibmap {args} {
  yosys clockgate -pos $::env(SGC_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(SGC_CLOCK_GATE_FLOPS)
  yosys dfflibmap {*}$args
}

# The front end hands each black-box partition its localparams as instance
# parameters, which no netlist reader of the back end accepts on a cell, so
# they are dropped just before the netlist is written.
proc write_verilog {args} {
  foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
      yosys setparam -unset $name t:$module
    }
  }
  yosys write_verilog {*}$args
}

# Synthesis maps to LVT and RVT only. SLVT is left to timing repair, which
# swaps it in on critical paths, so that SLVT stays well under 35% of cells.
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

source $::env(SCRIPTS_DIR)/synth.tcl
