# bad input for scripts/check_floorplan.py: the tile's settings with signal routing allowed up to M7,
# which the check must refuse
include flow/mxu_tile/config.mk
export MAX_ROUTING_LAYER = M7
