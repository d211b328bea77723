# Placement
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.60
