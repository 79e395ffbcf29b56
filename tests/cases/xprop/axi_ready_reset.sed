# ============================================================================
# axi_ready_reset.sed : AXI4-Lite ready flops without their reset
# ============================================================================
# target rtl/axi_lite_slave.sv
# expect s_axi_awready s_axi_wready s_axi_arready

# The held-beat flags feed back on themselves, so without the reset they and
# the readies stay unknown after s_axi_aresetn.
/Ready goes low with the beat/,/end else begin/{
    /if (!s_axi_aresetn) begin/d
    /<= 1'b0;/d
    s/end else begin/begin/
}
