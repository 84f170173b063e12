module csx_frame_buf (
    input  logic         clk,
    input  logic         rst,
`ifdef CSX_FINE_GATING
    input  logic         scan_en,
`endif
    input  logic         push_valid,
    input  logic [100:0] push_data,
    output logic         credit,
    output logic         frame_valid,
    input  logic         frame_ready,
    output logic [127:0] frame_data
);

    // entries 0 and 1 face the port, entries 2 and 3 queue behind them
    logic [3:0]   valid;
    logic [100:0] entry [4];
    logic         shown [4];
    logic         back_head;
    logic         back_tail;

    logic         pop;
    logic         fill;
    logic         fill_free;
    logic         back_any;
    logic         direct;

    // port side
    // frame_ready arrives late, so it loads only the select copies, the two port
    // valid bits and the credit. Each select copy drives a quarter of frame_data.
    assign frame_valid = shown[0] ? valid[1] : valid[0];
    assign pop = frame_valid & frame_ready;

    for (genvar b = 0; b < 101; b++) begin : g_port
        assign frame_data[b] = shown[b / 26] ? entry[1][b] : entry[0][b];
    end
    assign frame_data[127:101] = 27'd0;

    // refill
    // The port entry after the shown one, or the shown one when both are empty,
    // is filled from the queue, or from the push while the queue is empty.
    assign fill = valid[{1'b0, shown[0]}] ? ~shown[0] : shown[0];
    assign fill_free = ~valid[{1'b0, fill}];
    assign back_any = valid[{1'b1, back_head}];
    assign direct = push_valid & fill_free & ~back_any;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= 4'd0;
            for (int i = 0; i < 4; i++) begin
                shown[i] <= 1'b0;
            end
            back_head <= 1'b0;
            back_tail <= 1'b0;
            credit <= 1'b0;
        end else begin
            if (pop) begin
                valid[{1'b0, shown[0]}] <= 1'b0;
                for (int i = 0; i < 4; i++) begin
                    shown[i] <= ~shown[i];
                end
            end
            if (fill_free && (back_any || push_valid)) begin
                valid[{1'b0, fill}] <= 1'b1;
            end
            if (fill_free && back_any) begin
                valid[{1'b1, back_head}] <= 1'b0;
                back_head <= ~back_head;
            end
            if (push_valid && !direct) begin
                valid[{1'b1, back_tail}] <= 1'b1;
                back_tail <= ~back_tail;
            end
            credit <= pop;
        end
    end

`ifdef CSX_FINE_GATING
    // Each queue entry is a register of its own, since an array written on
    // several clocks would be taken for a memory.
    logic [100:0] queue_head;

    assign queue_head = back_head ? g_queue[1].value : g_queue[0].value;

    // port entries
    for (genvar k = 0; k < 2; k++) begin : g_port_entry
        always_ff @(posedge clk) begin
            if (fill == 1'(k)) begin
                if (fill_free && back_any) begin
                    entry[k] <= queue_head;
                end else if (direct) begin
                    entry[k] <= push_data;
                end
            end
        end
    end

    // queue entries
    for (genvar k = 0; k < 2; k++) begin : g_queue
        logic         queue_clk;
        logic [100:0] value;

        csx_clock_gate u_clock_gate_queue (
            .clk         (clk),
            .enable      (push_valid & ~direct & (back_tail == 1'(k))),
            .test_enable (scan_en),
            .gated_clk   (queue_clk)
        );

        always_ff @(posedge queue_clk) begin
            value <= push_data;
        end
    end
`else
    always_ff @(posedge clk) begin
        if (fill_free && back_any) begin
            entry[{1'b0, fill}] <= entry[{1'b1, back_head}];
        end else if (direct) begin
            entry[{1'b0, fill}] <= push_data;
        end
        if (push_valid && !direct) begin
            entry[{1'b1, back_tail}] <= push_data;
        end
    end
`endif

endmodule
