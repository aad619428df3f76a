# PORT EDGE
# Every port sits on the edge that faces the spine of the top.
set_io_pin_constraint -region $pin_edge:* -pin_names [get_ports *]
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
