// Stub SRAM traffic that fills 256 words once, then reads them in a loop and rewrites any word that reads wrong.

module stub_sram_exercise (
    input  wire        clk,
    input  wire        rst,
    output wire        s_clk,
    output reg  [19:0] s_addr,
    inout  wire [35:0] s_dq,
    output reg         s_ce_n,
    output reg         s_we_n,
    output wire        s_adv_ld_n,
    output reg   [3:0] s_bw_n,
    output reg  [31:0] mismatches
);
    function [35:0] pattern(input [7:0] address);
        pattern = {4'hC, address, ~address, address ^ 8'h5A, 8'h96};
    endfunction

    // The SRAM clock is the inverted core clock, so it samples half a cycle after launch
    ODDRX1F clock_cell (.SCLK(clk), .RST(rst), .D0(1'b0), .D1(1'b1), .Q(s_clk));
    assign s_adv_ld_n = 1'b0;

    // COMMAND ISSUE
    reg  [8:0] fill_count;
    reg  [7:0] read_address;
    reg        fix_pending;
    reg  [7:0] fix_address;
    reg        cmd_valid, cmd_write;

    always @(posedge clk or posedge rst)
        if (rst) begin
            fill_count <= 9'd0;
            read_address <= 8'd0;
            s_addr <= 20'd0;
            s_ce_n <= 1'b1;
            s_we_n <= 1'b1;
            s_bw_n <= 4'hF;
            cmd_valid <= 1'b0;
            cmd_write <= 1'b0;
        end else begin
            cmd_valid <= 1'b1;
            s_ce_n <= 1'b0;
            if (!fill_count[8]) begin
                s_addr <= {12'd0, fill_count[7:0]};
                s_we_n <= 1'b0;
                s_bw_n <= 4'h0;
                cmd_write <= 1'b1;
                fill_count <= fill_count + 9'd1;
            end else if (fix_pending) begin
                s_addr <= {12'd0, fix_address};
                s_we_n <= 1'b0;
                s_bw_n <= 4'h0;
                cmd_write <= 1'b1;
            end else begin
                s_addr <= {12'd0, read_address};
                s_we_n <= 1'b1;
                s_bw_n <= 4'hF;
                cmd_write <= 1'b0;
                read_address <= read_address + 8'd1;
            end
        end

    // DATA PHASES
    reg        stage1_valid, stage1_write;
    reg  [7:0] stage1_address;
    reg        stage2_valid, stage2_write;
    reg  [7:0] stage2_address;
    reg        stage3_valid, stage3_write;
    reg  [7:0] stage3_address;
    reg        drive;
    reg [35:0] write_data;
    reg [35:0] read_data;

    assign s_dq = drive ? write_data : 36'bz;

    always @(posedge clk or posedge rst)
        if (rst) begin
            stage1_valid <= 1'b0; stage1_write <= 1'b0; stage1_address <= 8'd0;
            stage2_valid <= 1'b0; stage2_write <= 1'b0; stage2_address <= 8'd0;
            stage3_valid <= 1'b0; stage3_write <= 1'b0; stage3_address <= 8'd0;
            drive <= 1'b0;
            write_data <= 36'd0;
            read_data <= 36'd0;
            fix_pending <= 1'b0;
            fix_address <= 8'd0;
            mismatches <= 32'd0;
        end else begin
            stage1_valid <= cmd_valid; stage1_write <= cmd_write; stage1_address <= s_addr[7:0];
            stage2_valid <= stage1_valid; stage2_write <= stage1_write; stage2_address <= stage1_address;
            stage3_valid <= stage2_valid; stage3_write <= stage2_write; stage3_address <= stage2_address;

            drive <= stage1_valid && stage1_write;
            write_data <= pattern(stage1_address);
            read_data <= s_dq;

            if (fix_pending && s_ce_n == 1'b0 && s_we_n == 1'b0 && s_addr[7:0] == fix_address)
                fix_pending <= 1'b0;
            if (stage3_valid && !stage3_write && read_data != pattern(stage3_address)) begin
                mismatches <= mismatches + 32'd1;
                fix_pending <= 1'b1;
                fix_address <= stage3_address;
            end
        end
endmodule
