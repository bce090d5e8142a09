export DESIGN_NAME = opm_monitor
export PLATFORM = asap7
export DIE_AREA = 0 0 145.044 125.82
export CORE_AREA = 0 0.27 145.044 125.55
export MAX_ROUTING_LAYER = M7
