# Deliberate bad input for the floorplan check: flow settings that let signals route on TopMetal1.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
