# ==============================================================================
# route.mk : routing and finishing settings
# ==============================================================================

# Clock nets are routed from M5 up, the layer that the tree's wire model uses
export MIN_CLK_ROUTING_LAYER = M5

# The register files ship no layout, so the merge must allow empty masters
export GDS_ALLOW_EMPTY       = fake.*

# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis of the final report
export PRE_FINAL_REPORT_TCL  = flow/final_pre.tcl

# Global routing capacity by layer
export PRE_GLOBAL_ROUTE_TCL  = flow/grt_pre.tcl
