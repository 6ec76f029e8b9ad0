# ---------------------------------------------------------------------------
# route.mk : routing settings
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# Detailed routing. The first pass on this block leaves some 46,000
# violations, and the router's memory with the system allocator reached
# 44.6 GB of a 48 GB machine (runs/route_base.rst). The route rule in the
# Makefile therefore preloads jemalloc, which hands freed worker memory back.
# The number of search-and-repair passes is bounded so that a route that does
# not converge still ends with a database; what remains is reported by the
# router (5_route_drc.rpt) and by the sign-off DRC.
export DETAILED_ROUTE_END_ITERATION = 24
