// Registered pad cells and forwarded clock of one ZBT SRAM bus.

// Kept as its own module through synthesis, because a controller register
// equal to a pad flop would otherwise be merged into it and then drive logic,
// which stops the flop from being packed into its I/O cell.
(* keep_hierarchy *)
module sram_phy (
  input             clk,               // core
  input             clk_shifted,       // core shifted by 288 degrees
  input             rst,

  input      [19:0] addr,
  input             ce_n,
  input             we_n,
  input             adv_ld_n,
  input       [3:0] bw_n,
  input      [35:0] dq_o,
  input             dq_oe,
  output     [35:0] dq_i,

  output            pad_clk,
  output     [19:0] pad_addr,
  output            pad_ce_n,
  output            pad_we_n,
  output            pad_adv_ld_n,
  output      [3:0] pad_bw_n,
  inout      [35:0] pad_dq
);

  // FORWARDED CLOCK
  // The SRAM gets no clock edge while the core is in reset, so it never
  // samples a command before the controller drives its idle values.
  reg clock_run;

  always @(posedge clk)
    clock_run <= !rst;

  ODDRX1F clock_out (
    .SCLK (clk_shifted),
    .RST  (1'b0),
    .D0   (clock_run),
    .D1   (1'b0),
    .Q    (pad_clk)
  );

  // ADDRESS AND CONTROL
  // Pad flops are kept, so that equal ones are not merged with each other.
  (* syn_useioff *) reg [19:0] addr_q;
  (* syn_useioff *) reg        ce_n_q;
  (* syn_useioff *) reg        we_n_q;
  (* syn_useioff *) reg        adv_ld_n_q;
  (* syn_useioff *) reg  [3:0] bw_n_q;

  (* keep *)
  always @(posedge clk) begin
    addr_q     <= addr;
    ce_n_q     <= ce_n;
    we_n_q     <= we_n;
    adv_ld_n_q <= adv_ld_n;
    bw_n_q     <= bw_n;
  end

  assign pad_addr     = addr_q;
  assign pad_ce_n     = ce_n_q;
  assign pad_we_n     = we_n_q;
  assign pad_adv_ld_n = adv_ld_n_q;
  assign pad_bw_n     = bw_n_q;

  // DATA
  // Every bit has its own tristate flop, because a flop can be packed into
  // only one I/O cell.
  wire [35:0] dq_pin_in;

  genvar i;
  generate
    for (i = 0; i < 36; i = i + 1) begin : lane
      (* syn_useioff *) reg out_q;
      (* syn_useioff *) reg tristate_q;
      (* syn_useioff *) reg in_q;

      (* keep *)
      always @(posedge clk) begin
        out_q      <= dq_o[i];
        tristate_q <= !dq_oe;
        in_q       <= dq_pin_in[i];
      end

      BB pad (
        .I (out_q),
        .T (tristate_q),
        .O (dq_pin_in[i]),
        .B (pad_dq[i])
      );

      assign dq_i[i] = in_q;
    end
  endgenerate

endmodule
