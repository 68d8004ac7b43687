export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal2
