# Bad floorplan settings: signals routed up to TopMetal1

export DIE_AREA = 0 0 1529.76 582.12
export CORE_AREA = 4.8 3.78 1524.96 578.34
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
