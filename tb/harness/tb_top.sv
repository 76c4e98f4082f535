// Testbench top with the design, its two ZBT SRAMs behind board delays and the board pull-ups.

`include "mbo_defs.vh"

module tb_top (
    input  wire        clk50,
    input  wire        board_rst_n,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq_n,

    input  wire        p0_rxa_rxc,
    input  wire  [3:0] p0_rxa_rxd,
    input  wire        p0_rxa_rx_ctl,
    input  wire        p0_rxb_rxc,
    input  wire  [3:0] p0_rxb_rxd,
    input  wire        p0_rxb_rx_ctl,
    input  wire        p1_rxa_rxc,
    input  wire  [3:0] p1_rxa_rxd,
    input  wire        p1_rxa_rx_ctl,
    input  wire        p1_rxb_rxc,
    input  wire  [3:0] p1_rxb_rxd,
    input  wire        p1_rxb_rx_ctl,

    output wire        p0_txa_txc,
    output wire  [3:0] p0_txa_txd,
    output wire        p0_txa_tx_ctl,
    output wire        p0_txb_txc,
    output wire  [3:0] p0_txb_txd,
    output wire        p0_txb_tx_ctl,
    output wire        p1_txa_txc,
    output wire  [3:0] p1_txa_txd,
    output wire        p1_txa_tx_ctl,
    output wire        p1_txb_txc,
    output wire  [3:0] p1_txb_txd,
    output wire        p1_txb_tx_ctl,

    output wire        p0_mdc,
    output wire        p0_mdio,
    output wire  [3:0] p0_phy_rst_n,
    input  wire        p0_phy_int_n,
    output wire        p1_mdc,
    output wire        p1_mdio,
    output wire  [3:0] p1_phy_rst_n,
    input  wire        p1_phy_int_n,

    // SRAM control pins, observed for the unknown-value check
    output wire        s0_ce_n,
    output wire        s0_we_n,
    output wire        s0_adv_ld_n,
    output wire        s1_ce_n,
    output wire        s1_we_n,
    output wire        s1_adv_ld_n,

    // Error injection and model status
    input  wire        flip_strobe,
    input  wire        flip_sram,
    input  wire [19:0] flip_word,
    input  wire  [5:0] flip_bit,
    output wire [31:0] sram0_errors,
    output wire [31:0] sram1_errors,
    output wire [31:0] sram0_poisoned,
    output wire [31:0] sram1_poisoned,

    // PHY link states, domain resets and checks of the real top
    input  wire  [7:0] phy_link,
    output wire  [6:0] resets,
    output wire  [1:0] op_valid,
    output wire  [1:0] op_ready,
    output wire [31:0] transfer_errors,

    // First table clears and SRAM occupancy per partition, 32 bits each
    output wire [63:0] first_clear_cycles,
    output wire  [1:0] first_clear_started,
    output wire [63:0] clear_words,
    output wire [63:0] clear_mismatches,
    output wire [63:0] occupancy_cycles,
    output wire [63:0] occupancy_busy,
    output wire [63:0] occupancy_pending
);
    // BOARD NETS
    wire        irq_line, mdio0_line, mdio1_line;
    wire  [1:0] phy_int_line;
    wire        s0_clk, s1_clk;
    wire [19:0] s0_addr, s1_addr;
    wire [35:0] s0_dq, s1_dq;
    wire  [3:0] s0_bw_n, s1_bw_n;

    pullup (irq_line);
    pullup (mdio0_line);
    pullup (mdio1_line);

    assign irq_n = irq_line;
    assign p0_mdio = mdio0_line;
    assign p1_mdio = mdio1_line;

    // DESIGN
    mbo_top dut (
        .clk50(clk50), .board_rst_n(board_rst_n),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .irq_n(irq_line),
        .p0_rxa_rxc(p0_rxa_rxc), .p0_rxa_rxd(p0_rxa_rxd), .p0_rxa_rx_ctl(p0_rxa_rx_ctl),
        .p0_rxb_rxc(p0_rxb_rxc), .p0_rxb_rxd(p0_rxb_rxd), .p0_rxb_rx_ctl(p0_rxb_rx_ctl),
        .p0_txa_txc(p0_txa_txc), .p0_txa_txd(p0_txa_txd), .p0_txa_tx_ctl(p0_txa_tx_ctl),
        .p0_txb_txc(p0_txb_txc), .p0_txb_txd(p0_txb_txd), .p0_txb_tx_ctl(p0_txb_tx_ctl),
        .p0_mdc(p0_mdc), .p0_mdio(mdio0_line), .p0_phy_rst_n(p0_phy_rst_n),
        .p0_phy_int_n(phy_int_line[0]),
        .p1_rxa_rxc(p1_rxa_rxc), .p1_rxa_rxd(p1_rxa_rxd), .p1_rxa_rx_ctl(p1_rxa_rx_ctl),
        .p1_rxb_rxc(p1_rxb_rxc), .p1_rxb_rxd(p1_rxb_rxd), .p1_rxb_rx_ctl(p1_rxb_rx_ctl),
        .p1_txa_txc(p1_txa_txc), .p1_txa_txd(p1_txa_txd), .p1_txa_tx_ctl(p1_txa_tx_ctl),
        .p1_txb_txc(p1_txb_txc), .p1_txb_txd(p1_txb_txd), .p1_txb_tx_ctl(p1_txb_tx_ctl),
        .p1_mdc(p1_mdc), .p1_mdio(mdio1_line), .p1_phy_rst_n(p1_phy_rst_n),
        .p1_phy_int_n(phy_int_line[1]),
        .s0_clk(s0_clk), .s0_addr(s0_addr), .s0_dq(s0_dq), .s0_ce_n(s0_ce_n),
        .s0_we_n(s0_we_n), .s0_adv_ld_n(s0_adv_ld_n), .s0_bw_n(s0_bw_n),
        .s1_clk(s1_clk), .s1_addr(s1_addr), .s1_dq(s1_dq), .s1_ce_n(s1_ce_n),
        .s1_we_n(s1_we_n), .s1_adv_ld_n(s1_adv_ld_n), .s1_bw_n(s1_bw_n)
    );

    // SRAMS
    wire [31:0] contention0, contention1;

    board_sram board0 (.fpga_clk(s0_clk), .fpga_addr(s0_addr), .fpga_dq(s0_dq),
                       .fpga_ce_n(s0_ce_n), .fpga_we_n(s0_we_n), .fpga_adv_ld_n(s0_adv_ld_n),
                       .fpga_bw_n(s0_bw_n), .contention(contention0));
    board_sram board1 (.fpga_clk(s1_clk), .fpga_addr(s1_addr), .fpga_dq(s1_dq),
                       .fpga_ce_n(s1_ce_n), .fpga_we_n(s1_we_n), .fpga_adv_ld_n(s1_adv_ld_n),
                       .fpga_bw_n(s1_bw_n), .contention(contention1));

    assign sram0_errors = board0.sram.errors + contention0;
    assign sram1_errors = board1.sram.errors + contention1;
    assign sram0_poisoned = board0.sram.poisoned;
    assign sram1_poisoned = board1.sram.poisoned;

`ifdef TB_REAL_TOP
    // PHY MANAGEMENT
    wire [1:0] model_drive, model_data, model_int_n;

    phy_mdio phys0 (.mdc(p0_mdc), .mdio(mdio0_line), .drive(model_drive[0]), .data(model_data[0]),
                    .rst_n(p0_phy_rst_n), .link(phy_link[3:0]), .int_n(model_int_n[0]));
    phy_mdio phys1 (.mdc(p1_mdc), .mdio(mdio1_line), .drive(model_drive[1]), .data(model_data[1]),
                    .rst_n(p1_phy_rst_n), .link(phy_link[7:4]), .int_n(model_int_n[1]));

    assign mdio0_line = model_drive[0] ? model_data[0] : 1'bz;
    assign mdio1_line = model_drive[1] ? model_data[1] : 1'bz;
    assign phy_int_line = {p1_phy_int_n & model_int_n[1], p0_phy_int_n & model_int_n[0]};

`ifndef TB_NETLIST
    assign resets   = {dut.rst_rx, dut.rst_tx, dut.rst_core, dut.rst_mgmt};
    assign op_valid = {dut.part[1].pipeline.op_valid, dut.part[0].pipeline.op_valid};
    assign op_ready = {dut.part[1].pipeline.op_ready, dut.part[0].pipeline.op_ready};

    // TRANSFERS DURING RESET
    // A valid and ready port between domains must not transfer while the
    // logic on either side is in reset. The resets are taken from the clock
    // and reset block and the partition, not from the ports, so a module
    // whose reset is not wired is caught too. Ports without a ready are
    // judged by what the transfer leaves behind one cycle later. A domain is
    // watched only after its reset has been held for 15 cycles at power-up,
    // because registers with a random start value reach their reset state
    // through a few pipeline stages.
    integer errors_seen = 0;
    assign transfer_errors = errors_seen;

    reg [3:0] core_held = 4'd0;
    reg [3:0] tx_held = 4'd0;
    reg [3:0] mgmt_held = 4'd0;
    wire      core_watched = core_held == 4'd15;
    wire      tx_watched = tx_held == 4'd15;
    wire      mgmt_watched = mgmt_held == 4'd15;

    always @(posedge dut.clk_core)
        if (dut.rst_core && !core_watched) core_held <= core_held + 4'd1;
    always @(posedge dut.clk_tx)
        if (dut.rst_tx && !tx_watched) tx_held <= tx_held + 4'd1;
    always @(posedge dut.clk50)
        if (dut.rst_mgmt && !mgmt_watched) mgmt_held <= mgmt_held + 4'd1;

    task automatic transfer_in_reset(input string port);
        errors_seen = errors_seen + 1;
        if (errors_seen <= 20)
            $display("tb: t=%0dns transfer on %0s during reset", $time, port);
    endtask

    `define RX_PORTS(P, L, N) \
        reg        rx_write_reset_``N = 1'b0; \
        reg [12:0] rx_frames_``N = 13'd0; \
        reg  [3:0] rx_held_``N = 4'd0; \
        always @(posedge dut.rx_clk[N]) begin \
            if (rx_write_reset_``N && (dut.part[P].line[L].fifo.frame_count == rx_frames_``N + 13'd1 || \
                                      dut.part[P].line[L].fifo.ram_write)) \
                transfer_in_reset(`"rx``N FIFO write side`"); \
            if (dut.rst_rx[N] && rx_held_``N != 4'd15) \
                rx_held_``N <= rx_held_``N + 4'd1; \
            rx_write_reset_``N <= dut.rst_rx[N] && rx_held_``N == 4'd15; \
            rx_frames_``N <= dut.part[P].line[L].fifo.frame_count; \
        end \
        always @(posedge dut.clk_core) begin \
            if (core_watched && dut.part[P].line_valid[L] && dut.part[P].line_ready[L] && \
                (dut.rst_core || dut.part[P].pipeline.run_rst)) \
                transfer_in_reset(`"rx``N FIFO read side`"); \
            if (core_watched && dut.part[P].line_valid[L] && dut.part[P].line_ready[L] && \
                !dut.part[P].line[L].fifo.out_frame && !dut.rx_up[N]) \
                transfer_in_reset(`"rx``N FIFO read side, new frame`"); \
        end

    `RX_PORTS(0, 0, 0)
    `RX_PORTS(0, 1, 1)
    `RX_PORTS(1, 0, 2)
    `RX_PORTS(1, 1, 3)

    // The tx reset is seen in the core domain two cycles after it asserts
    reg [1:0] tx_reset_core = 2'b00;
    always @(posedge dut.clk_core)
        tx_reset_core <= {tx_reset_core[0], dut.rst_tx};

    // The publisher and the core side of its TX FIFO take the core reset
    // through partition_rst, two cycles after rst_core, and both in the same
    // cycle, so that port is judged by their own resets.
    `define TX_PORTS(P) \
        always @(posedge dut.clk_core) \
            if (core_watched && dut.part[P].tx_valid && dut.part[P].tx_ready && \
                (dut.part[P].tx_fifo_rst || dut.part[P].pipeline.run_rst || tx_reset_core[1])) \
                transfer_in_reset(`"p``P TX FIFO write side`"); \
        always @(posedge dut.clk_tx) \
            if (tx_watched && dut.part[P].fifo_valid && dut.part[P].fifo_ready && dut.rst_tx) \
                transfer_in_reset(`"p``P TX FIFO read side`");

    `TX_PORTS(0)
    `TX_PORTS(1)

    // Register bus and SPI target. A pulse registered just before an
    // asynchronous reset assertion is seen in the first reset cycle and
    // ignored by the register file, so only later cycles count.
    reg mgmt_reset_q = 1'b0;
    always @(posedge dut.clk50) begin
        if (mgmt_reset_q && dut.rst_mgmt &&
            (dut.management.spi.bus_write || dut.management.spi.bus_read))
            transfer_in_reset("register bus");
        if (mgmt_reset_q && dut.rst_mgmt && dut.spi_miso)
            transfer_in_reset("SPI target MISO");
        mgmt_reset_q <= dut.rst_mgmt && mgmt_watched;
    end

    // Settings copies and counter samples into the core domain
    reg         core_reset_q = 1'b0;
    reg [484:0] settings_q [0:1];       // wide enough for the upgrade's SNAP_GROUP and SNAP_UDP_PORT
    reg         counter_ack_q = 1'b0;
    always @(posedge dut.clk_core) begin
        if (core_reset_q && (dut.management.p0_crossing.dst_data != settings_q[0] ||
                             dut.management.p1_crossing.dst_data != settings_q[1]))
            transfer_in_reset("settings copy");
        if (core_reset_q && dut.management.counters.acknowledge && !counter_ack_q)
            transfer_in_reset("counter sample");
        core_reset_q  <= dut.rst_core && core_watched;
        settings_q[0] <= dut.management.p0_crossing.dst_data;
        settings_q[1] <= dut.management.p1_crossing.dst_data;
        counter_ack_q <= dut.management.counters.acknowledge;
    end

`endif

    // EMPTY SLOT IMAGE
    // Taken from the RTL encoder and the controller's word order, so that the
    // preload follows a change to either.
    localparam [134:0] EMPTY_SLOT = 135'd0;     // data that execute posts for each slot of a clear
    wire [8:0]  empty_check;
    wire [35:0] empty_word0 = {empty_check, EMPTY_SLOT[134:108]};
    wire [35:0] empty_word1 = EMPTY_SLOT[107:72];
    wire [35:0] empty_word2 = EMPTY_SLOT[71:36];
    wire [35:0] empty_word3 = EMPTY_SLOT[35:0];

    secded_enc empty_code (
        .data  (EMPTY_SLOT),
        .check (empty_check)
    );

    // PRELOAD OR CLEAR WATCH
    // With +sram_preload both SRAMs start as a cleared table, and +fast_clear
    // lets the engine skip its first clear. Without the preload the first
    // clear is watched instead, and every word it writes must equal the image.
    // The watch starts when the partition's reset first ends, because the pad
    // registers start random in simulation and can write before the reset.
`ifdef TB_NETLIST
    // The netlist has no partition reset to wait for. Its flip-flops start at
    // their configured values, so the pads write nothing before the reset.
    initial begin
        #1;
        fork
            board0.sram.watch_clear(empty_word0, empty_word1, empty_word2, empty_word3);
            board1.sram.watch_clear(empty_word0, empty_word1, empty_word2, empty_word3);
        join
    end
`else
    initial begin
        #1;
        if ($test$plusargs("sram_preload")) begin
            board0.sram.preload(empty_word0, empty_word1, empty_word2, empty_word3);
            board1.sram.preload(empty_word0, empty_word1, empty_word2, empty_word3);
        end else fork
            begin
                @(negedge dut.part[0].pipeline.run_rst);
                board0.sram.watch_clear(empty_word0, empty_word1, empty_word2, empty_word3);
            end
            begin
                @(negedge dut.part[1].pipeline.run_rst);
                board1.sram.watch_clear(empty_word0, empty_word1, empty_word2, empty_word3);
            end
        join
    end
`endif

    assign clear_words      = {board1.sram.clear_words[31:0], board0.sram.clear_words[31:0]};
    assign clear_mismatches = {board1.sram.clear_mismatches[31:0], board0.sram.clear_mismatches[31:0]};

    // FIRST CLEAR AND OCCUPANCY
    // The first clear is timed from the partition's last reset release to the
    // end of its clear. Occupancy is summed from the first order message that the
    // engine takes and latched at every later one, so the idle tail after the
    // last message is left out. Cycles of a later clear are not counted.
`ifdef TB_NETLIST
    assign first_clear_cycles = 64'd0;
    assign first_clear_started = 2'd0;
    assign occupancy_cycles = 64'd0;
    assign occupancy_busy = 64'd0;
    assign occupancy_pending = 64'd0;
    assign resets = 7'd0;
    assign op_valid = 2'b00;
    assign op_ready = 2'b00;
    assign transfer_errors = 32'd0;
`else
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : partition_watch
            wire ready = dut.part[p].pipeline.u_engine.u_execute.init_done;
            wire run_reset = dut.part[p].pipeline.run_rst;
            wire [2:0] kind = dut.part[p].pipeline.op_type;
            wire message = dut.part[p].pipeline.op_valid && dut.part[p].pipeline.op_ready &&
                           kind >= `OP_ADD && kind <= `OP_EXECUTE;

            reg [1:0]  clear_state = 2'd0;      // before, during and after the first clear
            reg [31:0] clear_count = 32'd0;
            reg        started = 1'b0;
            reg [31:0] cycles = 32'd0, busy = 32'd0, pending = 32'd0;
            reg [31:0] cycles_at_last = 32'd0, busy_at_last = 32'd0, pending_at_last = 32'd0;

            wire [31:0] cycles_next  = cycles + 32'd1;
            wire [31:0] busy_next    = busy + {31'd0, dut.part[p].pipeline.u_sram.occupancy_busy};
            wire [31:0] pending_next = pending + {31'd0, dut.part[p].pipeline.u_sram.occupancy_pending};

            always @(posedge dut.clk_core) begin
                // A setup write may reset the partition again before its clear ends
                case (clear_state)
                    2'd0: if (core_watched && !run_reset) clear_state <= 2'd1;
                    2'd1: if (run_reset) clear_count <= 32'd0;
                          else if (ready) clear_state <= 2'd2;
                          else clear_count <= clear_count + 32'd1;
                    default: ;
                endcase

                if (started && ready) begin
                    cycles  <= cycles_next;
                    busy    <= busy_next;
                    pending <= pending_next;
                end
                if (message) begin
                    started <= 1'b1;
                    if (started) begin
                        cycles_at_last  <= cycles_next;
                        busy_at_last    <= busy_next;
                        pending_at_last <= pending_next;
                    end
                end
            end

            assign first_clear_cycles[32*p +: 32] = clear_state == 2'd2 ? clear_count : 32'd0;
            assign first_clear_started[p]         = clear_state != 2'd0;
            assign occupancy_cycles[32*p +: 32]   = cycles_at_last;
            assign occupancy_busy[32*p +: 32]     = busy_at_last;
            assign occupancy_pending[32*p +: 32]  = pending_at_last;
        end
    endgenerate
`endif
`else
    assign first_clear_cycles = 64'd0;
    assign first_clear_started = 2'd0;
    assign clear_words = 64'd0;
    assign clear_mismatches = 64'd0;
    assign occupancy_cycles = 64'd0;
    assign occupancy_busy = 64'd0;
    assign occupancy_pending = 64'd0;
    assign phy_int_line = {p1_phy_int_n, p0_phy_int_n};
    assign resets = 7'd0;
    assign op_valid = 2'b00;
    assign op_ready = 2'b00;
    assign transfer_errors = 32'd0;
`endif

    // ERROR INJECTION
    always @(posedge flip_strobe)
        if (flip_sram)
            board1.sram.flip_bit(flip_word, flip_bit);
        else
            board0.sram.flip_bit(flip_word, flip_bit);
endmodule
