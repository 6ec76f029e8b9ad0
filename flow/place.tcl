# ---------------------------------------------------------------------------
# place.tcl : supply pins of cells added during placement
# ---------------------------------------------------------------------------

# Port buffers and the buffers of the timing-driven placer and the resizer
# come without supply connections. The rules of the power grid are kept in
# the database, so each placement step applies them again.
global_connect
