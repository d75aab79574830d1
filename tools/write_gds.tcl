# The chip's GDS: the layouts of the cells, pads and SRAMs, the seal ring, and
# metal fill on Metal2 to TopMetal2 by the rules of tools/fill.json, written
# by the router's GDS writer.
#
# Fill: the die is cut into tiles of 6.4 um. A tile gets one square, 5 um on
# Metal2 to Metal5 and 3.4 um on TopMetal1 and TopMetal2, where the square
# keeps the layer's space to other fill (1.2 um, and 3 um on the top metals),
# at least 1 um to every drawn shape of the layer, 1 um to the layer's
# no-fill marks and, on the top metals, 3 um to the passivation openings.
# Tiles are filled until each window of 409.6 um reaches the layer's least
# density; the seal ring keeps 10 um. The kit's rules that this serves are
# the global density (35% on Metal1 to Metal5, 25% on the top metals), the
# coverage of every 800 um window (25%), the fill's largest width (5 um and
# 10 um) and its space to drawn metal (0.42 um and 3 um).
#
# write_chip_gds OUT SEAL: OUT is the GDS written, SEAL the seal ring's GDS.
# The SRAM layouts reference bit-cell edge and tap cells that hold no shapes
# of their own (GDS_ALLOW_EMPTY).
proc write_chip_gds {out seal} {
  write_gds -tech $::env(PLATFORM_DIR)/sg13g2.lyt -cells $::env(CELL_GDS) \
    -allow_empty $::env(GDS_ALLOW_EMPTY) -seal $seal \
    -fill_config $::env(GDS_FILL_CONFIG) $out
}
