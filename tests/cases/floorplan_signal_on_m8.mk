# Settings that let signals route on M8, which carries the supply mesh; the floorplan check must fail.
export MAX_ROUTING_LAYER = M8
