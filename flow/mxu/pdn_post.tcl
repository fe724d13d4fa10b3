source flow/mxu/supply.tcl
set block [ord::get_db_block]

thin_supply_stacks $block
halo_rail_stacks $block
