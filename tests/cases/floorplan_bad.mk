# ==============================================================================
# floorplan_bad.mk : layout settings that break the layer and area targets
# ==============================================================================
export FLOORPLAN_UTILIZATION = 0.55
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER     = M8
