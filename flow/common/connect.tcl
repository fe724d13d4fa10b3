# Cells that repair and the tree add after the power grid have their supply pins joined to the rails here.
global_connect
