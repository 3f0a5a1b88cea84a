module reg_bridge_miter #(
    parameter int CORE_EDGES_PER_REG_CYCLE = 1,
    parameter int RESET_REG_EDGES = 4,
    parameter int REACH_GOAL = 0
) (
    input logic        clk_core,
    input logic        clk_reg,
    input logic        rst_core_n,
    input logic        rst_reg_n,
    input logic        reg_req,
    input logic        reg_we,
    input logic [11:0] reg_addr,
    input logic [31:0] reg_wdata,
    input logic        clear_finish,
    input logic        core_ack,
    input logic [31:0] core_rdata
);

    (* gclk *) wire global_clock;

    logic        core_rst_sync_n;
    logic        reg_rst_sync_n;
    logic        clear_done;

    logic        reg_ack_original;
    logic [31:0] reg_rdata_original;
    logic        core_req_original;
    logic        core_we_original;
    logic [11:0] core_addr_original;
    logic [31:0] core_wdata_original;

    logic        reg_ack_mutant;
    logic [31:0] reg_rdata_mutant;
    logic        core_req_mutant;
    logic        core_we_mutant;
    logic [11:0] core_addr_mutant;
    logic [31:0] core_wdata_mutant;

    // resets as in rqpg
    rqpg_reset_sync u_reset_sync_core (
        .clk         (clk_core),
        .async_rst_n (rst_core_n),
        .sync_rst_n  (core_rst_sync_n)
    );

    rqpg_reset_sync u_reset_sync_reg (
        .clk         (clk_reg),
        .async_rst_n (rst_reg_n),
        .sync_rst_n  (reg_rst_sync_n)
    );

    // clear_done as rqpg_csr drives it, low in core reset and rising at any time after it.
    // The 128-cycle clear is not needed for the proof, so its length is left free.
    always_ff @(posedge clk_core) begin
        if (!core_rst_sync_n)
            clear_done <= 1'b0;
        else if (clear_finish)
            clear_done <= 1'b1;
    end

    // bridges, with core_ack and core_rdata free so that every answer timing of rqpg_csr is covered
    rqpg_reg_bridge u_original (
        .clk_reg    (clk_reg),
        .reg_rst_n  (reg_rst_sync_n),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack_original),
        .reg_rdata  (reg_rdata_original),
        .clk_core   (clk_core),
        .core_rst_n (core_rst_sync_n),
        .clear_done (clear_done),
        .core_req   (core_req_original),
        .core_we    (core_we_original),
        .core_addr  (core_addr_original),
        .core_wdata (core_wdata_original),
        .core_ack   (core_ack),
        .core_rdata (core_rdata)
    );

    rqpg_reg_bridge_mutant u_mutant (
        .clk_reg    (clk_reg),
        .reg_rst_n  (reg_rst_sync_n),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack_mutant),
        .reg_rdata  (reg_rdata_mutant),
        .clk_core   (clk_core),
        .core_rst_n (core_rst_sync_n),
        .clear_done (clear_done),
        .core_req   (core_req_mutant),
        .core_we    (core_we_mutant),
        .core_addr  (core_addr_mutant),
        .core_wdata (core_wdata_mutant),
        .core_ack   (core_ack),
        .core_rdata (core_rdata)
    );

    // previous step
    logic        started = 1'b0;
    logic        clk_core_past;
    logic        clk_reg_past;
    logic        rst_core_n_past;
    logic        rst_reg_n_past;
    logic        reg_req_past;
    logic        reg_we_past;
    logic [11:0] reg_addr_past;
    logic [31:0] reg_wdata_past;
    logic        reg_ack_past;

    always @(posedge global_clock) begin
        started <= 1'b1;
        clk_core_past <= clk_core;
        clk_reg_past <= clk_reg;
        rst_core_n_past <= rst_core_n;
        rst_reg_n_past <= rst_reg_n;
        reg_req_past <= reg_req;
        reg_we_past <= reg_we;
        reg_addr_past <= reg_addr;
        reg_wdata_past <= reg_wdata;
        reg_ack_past <= reg_ack_original;
    end

    logic core_edge;
    logic reg_edge;

    assign core_edge = started && clk_core && !clk_core_past;
    assign reg_edge = started && clk_reg && !clk_reg_past;

    // clock ratio
    // clk_core (900 MHz) has at least one rising edge in every clk_reg (100 MHz) cycle. Without it the
    // core half can see a register reset too late and run an access whose fields were already replaced.
    logic [3:0] core_edges;

    always @(posedge global_clock) begin
        if (reg_edge)
            core_edges <= {3'd0, core_edge};
        else if (core_edge && core_edges != 4'hF)
            core_edges <= core_edges + 4'd1;
    end

    always_comb begin
        if (!started)
            assume (core_edges == 4'd0);
        else if (reg_edge)
            assume (core_edges >= 4'(CORE_EDGES_PER_REG_CYCLE));
    end

    // resets, both low at power-up and each low for at least RESET_REG_EDGES clk_reg edges
    logic [2:0] core_reset_edges;
    logic [2:0] reg_reset_edges;

    always @(posedge global_clock) begin
        if (rst_core_n)
            core_reset_edges <= '0;
        else if (reg_edge && core_reset_edges != 3'd7)
            core_reset_edges <= core_reset_edges + 3'd1;

        if (rst_reg_n)
            reg_reset_edges <= '0;
        else if (reg_edge && reg_reset_edges != 3'd7)
            reg_reset_edges <= reg_reset_edges + 3'd1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_core_n);
            assume (!rst_reg_n);
            assume (core_reset_edges == 3'd0);
            assume (reg_reset_edges == 3'd0);
        end else begin
            if (!rst_core_n_past && rst_core_n)
                assume (core_reset_edges >= 3'(RESET_REG_EDGES));
            if (!rst_reg_n_past && rst_reg_n)
                assume (reg_reset_edges >= 3'(RESET_REG_EDGES));
        end
    end

    // four-phase host on clk_reg, with the handshake rules lifted while rst_reg_n is low
    always_comb begin
        if (started && !reg_edge) begin
            assume (reg_req == reg_req_past);
            assume (reg_we == reg_we_past);
            assume (reg_addr == reg_addr_past);
            assume (reg_wdata == reg_wdata_past);
        end

        if (reg_edge && rst_reg_n_past) begin
            if (!reg_req_past && reg_req)
                assume (!reg_ack_past);
            if (reg_req_past && !reg_req)
                assume (reg_ack_past);
            if (reg_req_past && !reg_ack_past) begin
                assume (reg_we == reg_we_past);
                assume (reg_addr == reg_addr_past);
                assume (reg_wdata == reg_wdata_past);
            end
        end
    end

    // read points of rqpg_csr
    // All three fields are read in the core_req cycle (access decode, access_* and tbl_* registers).
    // core_wdata is read again in the next cycle of a local write, when the configuration and
    // destination words load it. scan_en opens those clock gates too, but it is low in functional use.
    logic local_write_pending;

    always_ff @(posedge clk_core) begin
        if (!core_rst_sync_n)
            local_write_pending <= 1'b0;
        else
            local_write_pending <= core_req_original && core_addr_original[11:10] == 2'b00 && core_we_original;
    end

    // flops power up free in each copy, so outputs are compared from the end of the power-up resets
    logic powered_up = 1'b0;

    always @(posedge global_clock) begin
        if (rst_core_n && rst_reg_n)
            powered_up <= 1'b1;
    end

    always_comb begin
        if (powered_up && REACH_GOAL == 0) begin
            assert (reg_ack_mutant == reg_ack_original);
            assert (reg_rdata_mutant == reg_rdata_original);
            assert (core_req_mutant == core_req_original);

            if (core_req_original) begin
                assert (core_we_mutant == core_we_original);
                assert (core_addr_mutant == core_addr_original);
                assert (core_wdata_mutant == core_wdata_original);
            end

            if (local_write_pending)
                assert (core_wdata_mutant == core_wdata_original);
        end
    end

    // reachability
    // a goal is reached when its negation fails, so each goal is run as its own failing proof
    logic       requests_seen = 1'b0;
    logic       access_interrupted = 1'b0;
    logic       access_restarted = 1'b0;
    logic [5:0] goal;

    always @(posedge global_clock) begin
        if (powered_up && core_req_original)
            requests_seen <= 1'b1;
        if (powered_up && rst_reg_n_past && !rst_reg_n && reg_req_past && !reg_ack_past)
            access_interrupted <= 1'b1;
        if (access_interrupted && rst_reg_n && reg_edge && !reg_req_past && reg_req)
            access_restarted <= 1'b1;
    end

    assign goal[0] = core_req_original;
    assign goal[1] = local_write_pending;
    assign goal[2] = core_req_original && !reg_rst_sync_n;
    assign goal[3] = access_restarted && core_req_original;
    assign goal[4] = requests_seen && reg_ack_original && !reg_ack_past && !core_rst_sync_n;
    assign goal[5] = requests_seen && !core_req_original && core_wdata_mutant != core_wdata_original;

    always_comb begin
        if (powered_up && REACH_GOAL != 0)
            assert (!goal[REACH_GOAL - 1]);
    end

endmodule
