# Settings of an outline two sites wider than the one fixed at RTL freeze; the floorplan check must
# fail on the placed layout of the frozen one.
export DIE_WIDTH = 138.024
