module csx_slot_alloc (
    input  logic         clk,
    input  logic         rst,
`ifdef CSX_FINE_GATING
    input  logic         scan_en,
`endif
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [479:0] in_points,
    input  logic [1:0]   in_depth,
    input  logic [31:0]  in_difference,
    input  logic [7:0]   in_frame,
    input  logic         in_special,
    input  logic [31:0]  in_id,
    input  logic         in_strand_start,
    input  logic         in_mode,
    input  logic [1:0]   drain_count,
    input  logic         frame_credit,
    output logic         frame_push,
    output logic [100:0] frame_word,
    input  logic         dispatch_space,
    output logic         issue_valid,
    output logic [479:0] issue_points,
    output logic [26:0]  issue_tag
);

    logic         spare_valid;
    logic [479:0] spare_points;
    logic [1:0]   spare_depth;
    logic [31:0]  spare_difference;
    logic [7:0]   spare_frame;
    logic         spare_special;
    logic [31:0]  spare_id;
    logic         spare_strand_start;
    logic         spare_mode;

    logic         head_valid;
    logic [479:0] head_points;
    logic [1:0]   head_depth;
    logic [31:0]  head_difference;
    logic [7:0]   head_frame;
    logic         head_special;
    logic [31:0]  head_id;
    logic         head_strand_start;
    logic         head_mode;

    logic [7:0]   slot;
    logic [15:0]  index;
    logic [8:0]   free_slots;
    logic [2:0]   credits;

    logic [3:0]   count;
    logic [15:0]  base;
    logic         room;
    logic         go;
    logic [8:0]   taken;

    logic [100:0] word;

    // a stalled curve waits in the skid entry, whose valid bit is the registered
    // ready that holds the input stage, the converter and issue
    assign in_ready = ~spare_valid;

    assign head_valid = spare_valid | in_valid;
    assign head_points = spare_valid ? spare_points : in_points;
    assign head_depth = spare_valid ? spare_depth : in_depth;
    assign head_difference = spare_valid ? spare_difference : in_difference;
    assign head_frame = spare_valid ? spare_frame : in_frame;
    assign head_special = spare_valid ? spare_special : in_special;
    assign head_id = spare_valid ? spare_id : in_id;
    assign head_strand_start = spare_valid ? spare_strand_start : in_strand_start;
    assign head_mode = spare_valid ? spare_mode : in_mode;

    // room check
    assign count = 4'd1 << head_depth;
    assign room = free_slots >= {5'd0, count};
    assign go = head_valid & room & (credits != 3'd0) & dispatch_space;
    assign taken = go ? {5'd0, count} : 9'd0;

    // slot and index offsets
    assign base = head_strand_start ? 16'd0 : index;

    always_ff @(posedge clk) begin
        if (rst) begin
            spare_valid <= 1'b0;
        end else if (spare_valid) begin
            spare_valid <= ~go;
        end else begin
            spare_valid <= in_valid & ~go;
        end
    end

`ifdef CSX_FINE_GATING
    // skid and frame word clocks
    logic spare_clk;
    logic word_clk;

    csx_clock_gate u_clock_gate_spare (
        .clk         (clk),
        .enable      (~spare_valid & in_valid),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    csx_clock_gate u_clock_gate_word (
        .clk         (clk),
        .enable      (go),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare_points <= in_points;
        spare_depth <= in_depth;
        spare_difference <= in_difference;
        spare_frame <= in_frame;
        spare_special <= in_special;
        spare_id <= in_id;
        spare_strand_start <= in_strand_start;
        spare_mode <= in_mode;
    end
`else
    always_ff @(posedge clk) begin
        if (~spare_valid) begin
            spare_points <= in_points;
            spare_depth <= in_depth;
            spare_difference <= in_difference;
            spare_frame <= in_frame;
            spare_special <= in_special;
            spare_id <= in_id;
            spare_strand_start <= in_strand_start;
            spare_mode <= in_mode;
        end
    end
`endif

    always_ff @(posedge clk) begin
        if (rst) begin
            slot <= 8'd0;
            index <= 16'd0;
            free_slots <= 9'd256;
            credits <= 3'd4;
        end else begin
            free_slots <= free_slots - taken + {7'd0, drain_count};
            credits <= credits - {2'd0, go} + {2'd0, frame_credit};
            if (go) begin
                slot <= slot + {4'd0, count};
                index <= base + {12'd0, count};
            end
        end
    end

    // frame word, bits 127:101 are zero and are added at the port
    always_comb begin
        word[31:0] = head_id;
        word[63:32] = head_difference;
        word[71:64] = head_frame;
        word[79:72] = slot;
        word[95:80] = base;
        word[97:96] = head_depth;
        word[98] = head_mode;
        word[99] = head_strand_start;
        word[100] = head_special;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_push <= 1'b0;
        end else begin
            frame_push <= go;
        end
    end

`ifdef CSX_FINE_GATING
    always_ff @(posedge word_clk) begin
        frame_word <= word;
    end
`else
    always_ff @(posedge clk) begin
        if (go) begin
            frame_word <= word;
        end
    end
`endif

    // curve to dispatch
    assign issue_valid = go;
    assign issue_points = head_points;
    assign issue_tag = {head_mode, head_depth, base, slot};

endmodule
