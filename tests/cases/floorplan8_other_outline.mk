# Settings of an eight-bank outline two sites wider than the fixed one; the floorplan check must
# fail on the placed layout of the fixed one.
export DIE_WIDTH = 166.104
