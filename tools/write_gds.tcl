# The chip's GDS without fill: the layouts of the cells, pads and SRAMs and the
# seal ring, written by the router's GDS writer. scripts/fill.py adds the fill.
#
# write_chip_gds OUT SEAL: OUT is the GDS written, SEAL the seal ring's GDS.
# The SRAM layouts reference bit-cell edge and tap cells that hold no shapes
# of their own (GDS_ALLOW_EMPTY).
proc write_chip_gds {out seal} {
  write_gds -tech $::env(PLATFORM_DIR)/sg13g2.lyt -cells $::env(CELL_GDS) \
    -allow_empty $::env(GDS_ALLOW_EMPTY) -seal $seal $out
}
