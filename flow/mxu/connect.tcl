# the port, scan and repair buffers added since the power grid join the supply nets
global_connect
