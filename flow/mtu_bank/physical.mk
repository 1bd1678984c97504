# =============================================================================
# physical.mk
# Floorplan, layer and scan settings of the bank
# =============================================================================

# Read by the own stages and by the floorplan check, never by ORFS, so a
# change here restarts the flow at the floorplan and not at synthesis.

CORE_UTILIZATION   = 53
UTILIZATION_MARGIN = 2
CHANNEL_WIDTH      = 36
BACK_GAP           = 1.12
MACRO_HALO         = 2.0
PIN_LAYER          = M5
MIN_ROUTING_LAYER  = M2
MAX_ROUTING_LAYER  = M6
SCAN_CHAINS        = 4
SCAN_MAX_LENGTH    = 1500
