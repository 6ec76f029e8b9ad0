# ---------------------------------------------------------------------------
# route.mk : routing settings
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# Detailed routing at 8 threads grew past 43 GB in its first pass and was
# stopped by the kernel. Allocations of 128 kB and more are mapped on their
# own, so that the memory that the router's workers free goes back to the
# system. Holding the malloc arenas to two instead slowed pin access
# threefold.
export MALLOC_MMAP_THRESHOLD_ = 131072
