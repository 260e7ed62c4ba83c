source $kit_dir/setRC.tcl

# clock trunks run on Metal4 and Metal5, data mostly on Metal2 and Metal3
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
