# ---------------------------------------------------------------------------
# floorplan_routing_layer.tcl : flow allowed to route signals on M8
# ---------------------------------------------------------------------------
# expect: FAIL routing layers

set ::env(MAX_ROUTING_LAYER) M8
