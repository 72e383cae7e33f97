source flow/hooks/port_buffers.tcl
source flow/hooks/spare_cells.tcl
