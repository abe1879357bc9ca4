# cpd_slice outline and placement settings, read by the stages and by scripts/check_floorplan.tcl

# Outline: 44 x 1.728 um by 28 x 8.64 um. The rows stop one row short of the north and south edges, so the
# outermost rails lie inside the outline and get their vias.
set slice_width 76.032
set slice_height 241.92
set row_inset 0.27

# South row strip for the request and output registers, and the keep-out around each macro
set strip_height 12.96
set macro_halo 2.16
set macro_gap 1.08

# Ring pins, west and east, above both macro stacks
set ring_pin_y 228.0

# Supply straps: a VDD and VSS pair on M5 every 3 x 1.728 um and on M6 every 8.64 / 1.5 um, so every
# slice instance shows the top the same pattern. The first M5 pair is 5.4 um in from the west edge: at
# 0.3 um its via stacks blocked the M4 way out of the ring pins. Offsets that brought a pair closer to the
# weight tables' pin face than 3.3 um left hundreds of router violations in front of it.
set m5_strap {width 0.12 spacing 0.072 pitch 5.184 offset 5.484}
set m6_strap {width 0.288 spacing 0.096 pitch 5.76 offset 0.5}

# Signal routing (M1 holds only the cells' own pins) and supply pins
set max_signal_layer M5
set supply_pin_layer M6

# Global placement target density over the free rows
set place_density 0.40
