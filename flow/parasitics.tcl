# Wire parasitics before routing, from the kit's layer values
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
