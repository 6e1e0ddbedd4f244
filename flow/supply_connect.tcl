# ============================================================================
# supply_connect.tcl    Supply pins of cells added since the grid
# ============================================================================

# Buffers added by repair get no supply nets of their own. The rules of
# flow/pdn.tcl are kept in the database, so they are applied again here.
global_connect
