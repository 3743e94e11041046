// SDRAM pins with every register in the I/O cell
module sdram_io (
  input  logic        clk_sys,
  input  logic        clk_sdram,

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic [31:0] dq_oe,
  output logic [31:0] dq_in,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // Forwarded clock, on the phase of clk_sdram
  ODDRX1F clock_out (
    .SCLK(clk_sdram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk)
  );

  // Command and address
  (* syn_useioff *) logic        cke_q, cs_n_q, ras_n_q, cas_n_q, we_n_q;
  (* syn_useioff *) logic [1:0]  ba_q;
  (* syn_useioff *) logic [12:0] a_q;
  (* syn_useioff *) logic [3:0]  dqm_q;

  always_ff @(posedge clk_sys) begin
    cke_q   <= cke;
    cs_n_q  <= cs_n;
    ras_n_q <= ras_n;
    cas_n_q <= cas_n;
    we_n_q  <= we_n;
    ba_q    <= ba;
    a_q     <= a;
    dqm_q   <= dqm;
  end

  assign sdram_cke   = cke_q;
  assign sdram_cs_n  = cs_n_q;
  assign sdram_ras_n = ras_n_q;
  assign sdram_cas_n = cas_n_q;
  assign sdram_we_n  = we_n_q;
  assign sdram_ba    = ba_q;
  assign sdram_a     = a_q;
  assign sdram_dqm   = dqm_q;

  // Data: output and input registers in each I/O cell, one pair per bit, kept
  // apart by the synthesis script. The enable register stays in the fabric,
  // because Yosys drives a tristate buffer through an inverter, which nextpnr
  // cannot pack as a tristate register. The controller must therefore raise
  // dq_oe one clock before the first write data.
  for (genvar i = 0; i < 32; i++) begin : g_dq
    (* syn_useioff *) logic out_q;
    (* syn_useioff *) logic in_q;
    logic                   oe_q;

    always_ff @(posedge clk_sys) begin
      out_q <= dq_out[i];
      oe_q  <= dq_oe[i];
      in_q  <= sdram_dq[i];
    end

    assign sdram_dq[i] = oe_q ? out_q : 1'bz;
    assign dq_in[i]    = in_q;
  end

endmodule
