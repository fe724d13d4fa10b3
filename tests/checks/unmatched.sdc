# bad input for scripts/flow_gate.sh: an exception on a port that the tile does not have, which the gate must refuse
set_false_path -from [get_ports no_such_port]
