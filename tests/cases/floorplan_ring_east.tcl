# Settings that put the ring input on the east edge, beside the ring output. The floorplan check must refuse them,
# because the ring enters every level from the west.
set pins_west {}
set pins_east {ring_in_data[*] ring_in_valid ring_out_data[*] ring_out_valid scan_en scan_in[*] scan_out[*]}
