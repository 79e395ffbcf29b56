// ============================================================================
// ref_config.sv : build configuration of the reference builder
// ============================================================================

package ref_config;

    // Compare lanes per partition, 4 built, 3 also supported
    localparam int LANES = 4;

endpackage
