# =============================================================================
# global_connect.tcl : supply pins of cells added by repair
# =============================================================================

# Buffers from placement and repair join VDD and VSS only at the final report
# otherwise. The rules are the ones the power grid stored in the database.
global_connect
