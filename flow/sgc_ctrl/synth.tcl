# =============================================================================
# synth.tcl : control synthesis with arrays kept as word flops
# =============================================================================

# Arrays are mapped to flops word by word before the coarse passes. Left as
# memories, memory_share and opt_mem_widen joined and trimmed their words, or
# took a neighbouring register into a read port, and the flops came back
# under the names of other words (pred_q[8][0] as pred_q[1][0]), so the
# comparison with the RTL paired the wrong registers.
proc hierarchy {args} {
  yosys hierarchy {*}$args
  yosys memory_collect
  yosys memory_map
}

source $::env(SGC_SYNTH_SCRIPT)
