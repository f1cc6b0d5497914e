// PORT SIGNALS
// Every port of fibrolite_xbar has a signal of its own name, so that the
// design is bound with .* and every input starts idle at 0.
`define XBAR_INGRESS(p) \
  logic        ingress``p``_valid = 1'b0; \
  logic        ingress``p``_hp = 1'b0; \
  logic [47:0] ingress``p``_request = 48'd0; \
  wire         ingress``p``_credit_hp; \
  wire  [7:0]  ingress``p``_credit_be;

`define XBAR_EGRESS(s) \
  wire         egress``s``_valid; \
  wire  [71:0] egress``s``_flit; \
  logic        egress``s``_credit = 1'b0; \
  logic        report``s``_valid = 1'b0; \
  logic        report``s``_hit = 1'b0; \
  logic [2:0]  report``s``_partition = 3'd0;

`XBAR_INGRESS(0)
`XBAR_INGRESS(1)
`XBAR_INGRESS(2)
`XBAR_INGRESS(3)
`XBAR_INGRESS(4)
`XBAR_INGRESS(5)
`XBAR_INGRESS(6)
`XBAR_INGRESS(7)
`XBAR_EGRESS(0)
`XBAR_EGRESS(1)
`XBAR_EGRESS(2)
`XBAR_EGRESS(3)
`XBAR_EGRESS(4)
`XBAR_EGRESS(5)
`XBAR_EGRESS(6)
`XBAR_EGRESS(7)

`undef XBAR_INGRESS
`undef XBAR_EGRESS

logic        clk = 1'b0;
logic        rst_n = 1'b1;
logic        mgmt_clk = 1'b0;
logic        mgmt_rst_n = 1'b1;
logic        mgmt_req_valid = 1'b0;
logic [7:0]  mgmt_req_addr = 8'd0;
wire         mgmt_req_ready;
wire         mgmt_rsp_valid;
wire  [15:0] mgmt_rsp_data;
logic        mgmt_rsp_ready = 1'b0;
logic        scan_en = 1'b0;
logic [15:0] scan_in = 16'd0;
wire  [15:0] scan_out;

// CONTROL OUTPUTS
// One-bit views in a fixed order, named in control_output_name.
wire [81:0] control_outputs = {
  mgmt_rsp_valid, mgmt_req_ready,
  egress7_valid, egress6_valid, egress5_valid, egress4_valid,
  egress3_valid, egress2_valid, egress1_valid, egress0_valid,
  ingress7_credit_be, ingress7_credit_hp, ingress6_credit_be, ingress6_credit_hp,
  ingress5_credit_be, ingress5_credit_hp, ingress4_credit_be, ingress4_credit_hp,
  ingress3_credit_be, ingress3_credit_hp, ingress2_credit_be, ingress2_credit_hp,
  ingress1_credit_be, ingress1_credit_hp, ingress0_credit_be, ingress0_credit_hp};

function automatic string control_output_name(int index);
  if (index >= 80)
    return index == 80 ? "mgmt_req_ready" : "mgmt_rsp_valid";
  if (index >= 72)
    return $sformatf("egress%0d_valid", index - 72);
  if (index % 9 == 0)
    return $sformatf("ingress%0d_credit_hp", index / 9);
  return $sformatf("ingress%0d_credit_be[%0d]", index / 9, index % 9 - 1);
endfunction
