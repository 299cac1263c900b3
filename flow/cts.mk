# ==============================================================================
# cts.mk : clock tree and post-tree repair settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# The tree aims below the 80 ps clock transition limit and the 80 ps skew
# budget, so that routing and the slow corner keep inside both. Rules and
# layers are given by the hooks, so the builder applies none of its own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -root_buf BUFx16f_ASAP7_75t_L \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -max_slew 60 -max_skew 50 -sink_clustering_size 24 -sink_clustering_max_diameter 40

export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------
# The flow's own repair would run before the constraints see the tree, so
# the hook repairs instead, after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE           = $(PROJECT_DIR)/constraints/flow.sdc
# Hold is repaired to 5 ps at both corners. The scan links have no logic, so
# a wider margin puts a buffer on nearly every one of them. Hold repair keeps
# 40 ps of setup slack on the paths that it delays (flow/repair.tcl).
export HOLD_SLACK_MARGIN        = 5
export SETUP_SLACK_MARGIN       = 0
export HOLD_REPAIR_SETUP_MARGIN = 40
