source flow/common/scan.tcl

# The flops are replaced once the floorplan is made and the chains are stitched once the flops are placed.
set flops_placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flops_placed [$inst isPlaced]
        break
    }
}

# the reset synchronizers stay out of the chains
if {!$flops_placed} {
    replace_scan_flops scan_en {u_*_reset_sync/*}
} else {
    # chains 16 to 22 share the clk flops by height, chain 23 takes the aclk flops
    stitch_scan_chains {
        {scan_in[16] scan_out[16] clk}
        {scan_in[17] scan_out[17] clk}
        {scan_in[18] scan_out[18] clk}
        {scan_in[19] scan_out[19] clk}
        {scan_in[20] scan_out[20] clk}
        {scan_in[21] scan_out[21] clk}
        {scan_in[22] scan_out[22] clk}
        {scan_in[23] scan_out[23] s_axi_aclk}
    }
}
