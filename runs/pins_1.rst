Pin comparison of the two outlines
==================================

``scripts/compare_pins.py`` compared the final DEFs of both outlines in the clean ``make signoff`` of commit ``a5dbea1`` (``make checks``, check ``pins``).
West, east and north pins are compared by layer, shape and offset from the north-west corner, south pins by layer, shape and offset from the south-west corner, and every edge by its order::

    FIGURE full_die_width_um 280.800
    FIGURE full_die_height_um 280.800
    FIGURE short_die_width_um 280.800
    FIGURE short_die_height_um 269.460
    FIGURE west_pins 515
    FIGURE east_pins 1098
    FIGURE north_pins 96
    FIGURE south_pins 37
    FIGURE pins_compared 1746
    FIGURE pins_moved 0

The pin order files of the two outlines' views (``build/<outline>/views/<outline>.pins``) are identical line for line after their header, for example::

    # edge  pin  layer  x  y
    north sigb_band[0] M5 30.384 0.000
    west fft_data[0] M4 0.000 23.112
    east pilot_data[0] M4 280.716 22.968
    south scan_in[0] M5 10.272 0.000
    south rx_clk M5 140.400 0.000

The short outline's south pins therefore keep their order and their offsets along the new south edge, 11.34 um further north on the die.
