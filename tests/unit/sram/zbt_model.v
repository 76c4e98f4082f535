// Pin-level model of a pipelined ZBT SRAM that does not forward its own recent writes.

module zbt_model #(
    parameter PIPE = 2,                 // address to data, reads and writes
    parameter RD_LAT = 4,               // address on the pads to data at the controller, above PIPE
    parameter UNTRUSTED = 6             // reads this many cycles after a write return garbage
) (
    input  wire        clk,
    input  wire [19:0] addr,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        adv_ld_n,
    input  wire [3:0]  bw_n,
    input  wire [35:0] dq_o,
    input  wire        dq_oe,
    output wire [35:0] dq_i
);

    reg [35:0] array [0:(1 << 20) - 1];
    integer    written_at [0:(1 << 20) - 1];

    integer cycle = 0;
    integer errors = 0;
    integer stale_reads = 0;            // reads that only forwarding can serve

    // ACCESS PIPELINE
    // Entry k holds the access sampled k+1 edges ago.
    reg        op_valid [0:PIPE-1];
    reg        op_write [0:PIPE-1];
    reg [19:0] op_addr  [0:PIPE-1];
    reg [3:0]  op_bw_n  [0:PIPE-1];
    reg [35:0] op_rdata [0:PIPE-1];

    integer i;
    integer n;

    initial begin
        for (i = 0; i < PIPE; i = i + 1)
            op_valid[i] = 1'b0;
        for (n = 0; n < (1 << 20); n = n + 1)
            written_at[n] = -1000;
    end

    // BUS DURING THE ENDING CYCLE
    reg        drive_read;
    reg        take_write;
    reg [35:0] bus;

    reg [35:0] delay [0:RD_LAT-PIPE-1];

    always @(posedge clk) begin
        drive_read = op_valid[PIPE-1] && !op_write[PIPE-1];
        take_write = op_valid[PIPE-1] && op_write[PIPE-1];
        bus = drive_read ? op_rdata[PIPE-1] : 36'bx;

        // bus checks
        if (drive_read && dq_oe) begin
            $display("ZBT ERROR cycle %0d: controller drives dq during read data", cycle);
            errors = errors + 1;
        end
        if (take_write && !dq_oe) begin
            $display("ZBT ERROR cycle %0d: write data missing for %h", cycle, op_addr[PIPE-1]);
            errors = errors + 1;
        end
        if (!take_write && dq_oe) begin
            $display("ZBT ERROR cycle %0d: stray dq drive", cycle);
            errors = errors + 1;
        end
        if (take_write) begin
            if ((^dq_o) === 1'bx) begin
                $display("ZBT ERROR cycle %0d: unknown write data for %h", cycle, op_addr[PIPE-1]);
                errors = errors + 1;
            end
            for (n = 0; n < 4; n = n + 1)
                if (!op_bw_n[PIPE-1][n])
                    array[op_addr[PIPE-1]][9*n +: 9] = dq_o[9*n +: 9];
        end

        // shift
        for (i = PIPE - 1; i > 0; i = i - 1) begin
            op_valid[i] = op_valid[i-1];
            op_write[i] = op_write[i-1];
            op_addr[i]  = op_addr[i-1];
            op_bw_n[i]  = op_bw_n[i-1];
            op_rdata[i] = op_rdata[i-1];
        end

        // sample the control pins
        op_valid[0] = 1'b0;
        if ((^{ce_n, we_n}) === 1'bx && cycle > 0) begin
            $display("ZBT ERROR cycle %0d: unknown control", cycle);
            errors = errors + 1;
        end else if (!ce_n) begin
            if (adv_ld_n !== 1'b0) begin
                $display("ZBT ERROR cycle %0d: burst access", cycle);
                errors = errors + 1;
            end
            op_valid[0] = 1'b1;
            op_write[0] = !we_n;
            op_addr[0]  = addr;
            op_bw_n[0]  = bw_n;
            if (!we_n) begin
                written_at[addr] = cycle;
            end else if (cycle - written_at[addr] <= UNTRUSTED) begin
                op_rdata[0] = ~array[addr];
                stale_reads = stale_reads + 1;
            end else begin
                op_rdata[0] = array[addr];
            end
        end

        // board and input register delay
        delay[0] <= bus;
        for (i = 1; i < RD_LAT - PIPE; i = i + 1)
            delay[i] <= delay[i-1];

        cycle = cycle + 1;
    end

    assign dq_i = delay[RD_LAT - PIPE - 1];

endmodule
