source flow/common/scan.tcl

# The flops are replaced once the floorplan is made and the chains are stitched once the flops are placed.
set flops_placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flops_placed [$inst isPlaced]
        break
    }
}

if {!$flops_placed} {
    replace_scan_flops scan_en {}
} else {
    # chain 0 takes the southern half of the flops, chain 1 the northern half
    stitch_scan_chains {
        {scan_in[0] scan_out[0] clk}
        {scan_in[1] scan_out[1] clk}
    }
}
