// Board traces between one SRAM bus of the FPGA and its SRAM model.

`timescale 1ns / 1ps

// Every signal to the SRAM is delayed by OUT_DELAY and read data back to the
// FPGA by BACK_DELAY. The delays are continuous assignments, because
// intra-assignment delays in Verilator's timing mode kept every scheduled
// event in memory (27 GB after 5 ms). Both delays are shorter than half a
// clock period, so the inertial delay of an assignment loses no pulse.
// The model's own drive enable picks the direction of DQ, because a
// two-state simulator cannot see whether the FPGA side is undriven.
// Contention on the FPGA side is checked at each SRAM clock edge as seen
// back at the FPGA.
module board_sram #(
    parameter real OUT_DELAY  = 4.0,    // FPGA pad and trace to the SRAM, clock and data alike
    parameter real BACK_DELAY = 1.0     // trace back to the FPGA
) (
    input  wire        fpga_clk,
    input  wire [19:0] fpga_addr,
    inout  wire [35:0] fpga_dq,
    input  wire        fpga_ce_n,
    input  wire        fpga_we_n,
    input  wire        fpga_adv_ld_n,
    input  wire  [3:0] fpga_bw_n,
    output reg  [31:0] contention
);
    wire        sram_clk;
    wire [19:0] sram_addr;
    wire        sram_ce_n;
    wire        sram_we_n;
    wire        sram_adv_ld_n;
    wire  [3:0] sram_bw_n;
    wire [35:0] to_sram;
    wire [35:0] sram_dq;

    // TOWARDS THE SRAM
    assign #(OUT_DELAY) sram_clk = fpga_clk;
    assign #(OUT_DELAY) sram_addr = fpga_addr;
    assign #(OUT_DELAY) sram_ce_n = fpga_ce_n;
    assign #(OUT_DELAY) sram_we_n = fpga_we_n;
    assign #(OUT_DELAY) sram_adv_ld_n = fpga_adv_ld_n;
    assign #(OUT_DELAY) sram_bw_n = fpga_bw_n;
    assign #(OUT_DELAY) to_sram = fpga_dq;

    assign sram_dq = sram.drive ? 36'bz : to_sram;

    zbt_sram sram (.K(sram_clk), .A(sram_addr), .DQ(sram_dq), .CE_N(sram_ce_n),
                   .WE_N(sram_we_n), .ADV_LD_N(sram_adv_ld_n), .BW_N(sram_bw_n));

    // BACK TO THE FPGA
    wire        back_drive;
    wire [35:0] back_value;
    wire        back_clk;

    assign #(BACK_DELAY) back_drive = sram.drive;
    assign #(BACK_DELAY) back_value = sram.drive_value;
    assign #(BACK_DELAY) back_clk = sram_clk;

    assign fpga_dq = back_drive ? back_value : 36'bz;

    initial contention = 32'd0;

    always @(posedge back_clk)
        if (back_drive && fpga_dq !== back_value) begin
            contention = contention + 32'd1;
            if (contention <= 10)
                $display("board_sram %m: FPGA drives DQ during read data at %0d ns", $time);
        end
endmodule
