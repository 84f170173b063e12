module csx_regs #(
    parameter int LANES = 2
) (
    input  logic        clk_cfg,
    input  logic        rst_cfg,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    input  logic        clk_core,
    input  logic        rst_core,
    output logic        ctrl_valid,
    output logic [31:0] tol,
    output logic [1:0]  max_depth,
    output logic        box_only,
    input  logic        count_curve,
    input  logic [1:0]  count_records
);

    localparam logic [31:0] ID_VALUE = {24'h435358, 8'(LANES)};

    // configuration side
    logic [1:0]  reg_max_depth;
    logic        reg_box_only;
    logic [31:0] reg_tol;
    logic [31:0] curves_copy;
    logic [31:0] records_copy;
    logic        access;
    logic        control_write;
    logic [31:0] read_value;

    logic        alive_sync;
    logic        alive_seen;
    logic        alive_rise;
    logic        send_due;
    logic        fresh;
    logic        pending;
    logic        ctrl_req;
    logic        ctrl_ack_sync;
    logic        ctrl_start;
    logic        ctrl_done;
    logic        ctrl_drop;
    logic [34:0] ctrl_held;

    logic        count_req_sync;
    logic        count_ack;

    // core side
    logic        core_alive;
    logic        ctrl_req_sync;
    logic        ctrl_ack;

    logic        curve_seen;
    logic [1:0]  records_seen;
    logic [31:0] curves;
    logic [31:0] records;
    logic        count_req;
    logic        count_ack_sync;
    logic        count_start;
    logic [63:0] count_held;

    // register port
    assign access = cfg_req & ~cfg_ack;
    assign control_write = access & cfg_write & ((cfg_addr == 8'h01) | (cfg_addr == 8'h02));

    always_comb begin
        case (cfg_addr)
            8'h00: read_value = ID_VALUE;
            8'h01: read_value = {29'd0, reg_box_only, reg_max_depth};
            8'h02: read_value = reg_tol;
            8'h03: read_value = {30'd0, pending | ~alive_sync, alive_sync};
            8'h04: read_value = curves_copy;
            8'h05: read_value = records_copy;
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= 32'd0;
            reg_max_depth <= 2'd3;
            reg_box_only <= 1'b0;
            reg_tol <= 32'd0;
        end else if (access) begin
            cfg_ack <= 1'b1;
            cfg_rdata <= cfg_write ? 32'd0 : read_value;
            if (cfg_write && cfg_addr == 8'h01) begin
                reg_max_depth <= cfg_wdata[1:0];
                reg_box_only <= cfg_wdata[2];
            end
            if (cfg_write && cfg_addr == 8'h02) begin
                reg_tol <= cfg_wdata;
            end
        end else if (!cfg_req && cfg_ack) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= 32'd0;
        end
    end

    // control values to the core
    csx_sync u_alive_sync (
        .clk (clk_cfg),
        .rst (rst_cfg),
        .d   (core_alive),
        .q   (alive_sync)
    );

    csx_sync u_ctrl_ack_sync (
        .clk (clk_cfg),
        .rst (rst_cfg),
        .d   (ctrl_ack),
        .q   (ctrl_ack_sync)
    );

    assign alive_rise = alive_sync & ~alive_seen;
    assign ctrl_start = send_due & alive_sync & ~ctrl_req & ~ctrl_ack_sync;
    assign ctrl_done = ctrl_req & ctrl_ack_sync;
    assign ctrl_drop = ctrl_req & ~alive_sync;

    always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
            alive_seen <= 1'b0;
            ctrl_req <= 1'b0;
            send_due <= 1'b1;
            fresh <= 1'b0;
            pending <= 1'b1;
        end else begin
            alive_seen <= alive_sync;

            if (ctrl_start) begin
                ctrl_req <= 1'b1;
            end else if (ctrl_done || ctrl_drop) begin
                ctrl_req <= 1'b0;
            end

            if (control_write || alive_rise || ctrl_drop) begin
                send_due <= 1'b1;
            end else if (ctrl_start) begin
                send_due <= 1'b0;
            end

            // a transfer that starts at the edge of a write carries the old values
            if (control_write) begin
                fresh <= 1'b0;
            end else if (ctrl_start) begin
                fresh <= 1'b1;
            end

            if (control_write || !alive_sync) begin
                pending <= 1'b1;
            end else if (ctrl_done && fresh) begin
                pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_cfg) begin
        if (!rst_cfg && ctrl_start) begin
            ctrl_held <= {reg_box_only, reg_max_depth, reg_tol};
        end
    end

    csx_sync u_ctrl_req_sync (
        .clk (clk_core),
        .rst (rst_core),
        .d   (ctrl_req),
        .q   (ctrl_req_sync)
    );

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            core_alive <= 1'b0;
            ctrl_ack <= 1'b0;
            ctrl_valid <= 1'b0;
            tol <= 32'd0;
            max_depth <= 2'd3;
            box_only <= 1'b0;
        end else begin
            core_alive <= 1'b1;
            if (ctrl_req_sync && !ctrl_ack) begin
                ctrl_ack <= 1'b1;
                ctrl_valid <= 1'b1;
                tol <= ctrl_held[31:0];
                max_depth <= ctrl_held[33:32];
                box_only <= ctrl_held[34];
            end else if (!ctrl_req_sync && ctrl_ack) begin
                ctrl_ack <= 1'b0;
            end
        end
    end

    // counters to the configuration side
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            curve_seen <= 1'b0;
            records_seen <= 2'd0;
            curves <= 32'd0;
            records <= 32'd0;
        end else begin
            curve_seen <= count_curve;
            records_seen <= count_records;
            curves <= curves + {31'd0, curve_seen};
            records <= records + {30'd0, records_seen};
        end
    end

    csx_sync u_count_ack_sync (
        .clk (clk_core),
        .rst (rst_core),
        .d   (count_ack),
        .q   (count_ack_sync)
    );

    assign count_start = ~count_req & ~count_ack_sync;

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            count_req <= 1'b0;
        end else if (count_start) begin
            count_req <= 1'b1;
        end else if (count_ack_sync) begin
            count_req <= 1'b0;
        end
    end

    // the held copy has no reset, so a core reset cannot tear a sample
    always_ff @(posedge clk_core) begin
        if (!rst_core && count_start) begin
            count_held <= {records, curves};
        end
    end

    csx_sync u_count_req_sync (
        .clk (clk_cfg),
        .rst (rst_cfg),
        .d   (count_req),
        .q   (count_req_sync)
    );

    always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
            count_ack <= 1'b0;
            curves_copy <= 32'd0;
            records_copy <= 32'd0;
        end else if (count_req_sync && !count_ack) begin
            count_ack <= 1'b1;
            curves_copy <= count_held[31:0];
            records_copy <= count_held[63:32];
        end else if (!count_req_sync && count_ack) begin
            count_ack <= 1'b0;
        end
    end

endmodule
