# V1 corner errors (V1.S.2) of the sign-off DRC in this layout's final GDS,
# one "x y" in microns per line, which the metal ECO removes (runs/eco/metal_eco.tcl)
