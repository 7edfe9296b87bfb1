// Out-of-context top of the link domain, with its reset leaving a register as in roc_clocking.
module roc_link_domain_ooc
  import roc_pkg::*;
(
  input  logic                      eclk_link,
  input  logic                      clk_link,
  input  logic                      rst_link_n,
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic [LINKS-1:0]          link_pad,
  output logic                      asic_clk_pad,
  output logic                      asic_cmd_pad,
  output logic [LINKS-1:0]          bridge_valid,
  output bridge_entry_t [LINKS-1:0] bridge_entry,
  input  logic                      bridge_pop,
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [5:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,
  output logic [35:0]               status
);

  // A reset taken straight from a port is not timed as a register path, so it is registered.
  logic reset_n;

  always_ff @(posedge clk_link) reset_n <= rst_link_n;

  roc_link_domain domain (
    .eclk_link, .clk_link, .rst_link_n (reset_n), .link_gearing_reset (1'b0), .clk_core, .rst_core_n, .link_pad,
    .asic_clk_pad, .asic_cmd_pad, .bridge_valid, .bridge_entry, .bridge_pop, .reg_req,
    .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .status
  );

endmodule
