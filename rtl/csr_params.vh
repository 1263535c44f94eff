// ============================================================================
// csr_params.vh : design-wide size parameters
// ============================================================================
`ifndef CSR_PARAMS_VH
`define CSR_PARAMS_VH

`define CSR_TAPS 168

`endif
