module csx_lane (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [479:0] in_points,
    input  logic [26:0]  in_tag,
    output logic         room,
    output logic         leaf_valid,
    input  logic         leaf_ready,
    output logic [479:0] leaf_points,
    output logic [26:0]  leaf_tag
);

    localparam logic [5:0] QUEUE_WORDS = 6'd61;
    localparam logic [5:0] STACK_BASE = 6'd61;

    logic gated_clk;

    // current segment
    logic [479:0] cur_points;
    logic [26:0]  cur_tag;
    logic         cur_valid;

    // leaf hold
    logic [479:0] hold_points;
    logic [26:0]  hold_tag;
    logic         hold_valid;
    logic         hold_after;

    // input skid
    logic [479:0] skid_points;
    logic [26:0]  skid_tag;
    logic         skid_valid;

    // write register
    logic [479:0] wr_points;
    logic [26:0]  wr_tag;
    logic [5:0]   wr_addr;
    logic         wr_pending;
    logic         wr_copy;

    // read data
    logic [479:0] rd_points;
    logic [26:0]  rd_tag;
    logic [5:0]   rd_addr;
    logic         rd_valid;
    logic [5:0]   fetch_addr;
    logic         fetch_valid;

    // queue and stack
    logic [5:0]   queue_head;
    logic [5:0]   queue_tail;
    logic [5:0]   queue_count;
    logic [1:0]   stack_count;

    // store
    logic         store_ce;
    logic         store_we;
    logic [5:0]   store_addr;
    logic [511:0] store_rdata;

    // split network
    logic [479:0] left_points;
    logic [479:0] right_points;
    logic [26:0]  left_tag;
    logic [26:0]  right_tag;
    logic [1:0]   cur_depth;
    logic [1:0]   child_depth;
    logic [3:0]   step;

    function automatic logic [32:0] csa_sum(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
        return a ^ b ^ c;
    endfunction

    function automatic logic [32:0] csa_carry(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
        logic [32:0] majority;
        majority = (a & b) | (a & c) | (b & c);
        return {majority[31:0], 1'b0};
    endfunction

    function automatic logic [5:0] queue_next(input logic [5:0] pointer);
        return (pointer == QUEUE_WORDS - 6'd1) ? 6'd0 : pointer + 6'd1;
    endfunction

    // The rounding constants ride in free low bits (2*Q1 + 1, 2*Q2 + 1, bit 0 of the
    // first carries, and a doubled sum for the halves), so each output keeps one adder.
    for (genvar c = 0; c < 4; c++) begin : g_component
        logic [29:0] q0;
        logic [29:0] q1;
        logic [29:0] q2;
        logic [29:0] q3;
        logic [32:0] x0;
        logic [32:0] x1;
        logic [32:0] x2;
        logic [32:0] x3;
        logic [32:0] left_sum;
        logic [32:0] left_carry;
        logic [32:0] right_sum;
        logic [32:0] right_carry;
        logic [32:0] middle_sum;
        logic [32:0] middle_carry;
        logic [32:0] final_sum;
        logic [32:0] final_carry;
        logic [31:0] l1_total;
        logic [31:0] r2_total;
        logic [31:0] l2_total;
        logic [31:0] r1_total;
        logic [32:0] m_total;

        assign q0 = cur_points[30*(0 + c) +: 30];
        assign q1 = cur_points[30*(4 + c) +: 30];
        assign q2 = cur_points[30*(8 + c) +: 30];
        assign q3 = cur_points[30*(12 + c) +: 30];

        assign x0 = {{3{q0[29]}}, q0};
        assign x1 = {{3{q1[29]}}, q1};
        assign x2 = {{3{q2[29]}}, q2};
        assign x3 = {{3{q3[29]}}, q3};

        // q0 + 2*q1 + q2 + 2 and q1 + 2*q2 + q3 + 2
        assign left_sum = csa_sum(x0, {x1[31:0], 1'b1}, x2);
        assign left_carry = csa_carry(x0, {x1[31:0], 1'b1}, x2) | 33'd1;
        assign right_sum = csa_sum(x3, {x2[31:0], 1'b1}, x1);
        assign right_carry = csa_carry(x3, {x2[31:0], 1'b1}, x1) | 33'd1;

        // q0 + 3*q1 + 3*q2 + q3 + 4
        assign middle_sum = csa_sum(left_sum, left_carry, right_sum);
        assign middle_carry = csa_carry(left_sum, left_carry, right_sum);
        assign final_sum = csa_sum(middle_sum, middle_carry, right_carry);
        assign final_carry = csa_carry(middle_sum, middle_carry, right_carry);

        // carry-propagate adders
        assign l1_total = {x0[30:0], 1'b1} + {x1[30:0], 1'b1};
        assign r2_total = {x2[30:0], 1'b1} + {x3[30:0], 1'b1};
        assign l2_total = left_sum[31:0] + left_carry[31:0];
        assign r1_total = right_sum[31:0] + right_carry[31:0];
        assign m_total = final_sum + final_carry;

        assign left_points[30*(0 + c) +: 30] = q0;
        assign left_points[30*(4 + c) +: 30] = l1_total[31:2];
        assign left_points[30*(8 + c) +: 30] = l2_total[31:2];
        assign left_points[30*(12 + c) +: 30] = m_total[32:3];

        assign right_points[30*(0 + c) +: 30] = m_total[32:3];
        assign right_points[30*(4 + c) +: 30] = r1_total[31:2];
        assign right_points[30*(8 + c) +: 30] = r2_total[31:2];
        assign right_points[30*(12 + c) +: 30] = q3;
    end

    // halves take the slots and indices of their first leaves
    assign cur_depth = cur_tag[25:24];
    assign child_depth = cur_depth - 2'd1;
    assign step = 4'd1 << child_depth;
    assign left_tag = {cur_tag[26], child_depth, cur_tag[23:0]};
    assign right_tag = {cur_tag[26], child_depth, cur_tag[23:8] + {12'd0, step}, cur_tag[7:0] + {4'd0, step}};

    // leaf output
    logic show_hold;
    logic cur_leaf;
    logic emit_hold;
    logic emit_cur;

    assign show_hold = hold_valid && !hold_after;
    assign cur_leaf = cur_valid && cur_depth == 2'd0;
    assign leaf_valid = show_hold || cur_leaf;
    assign leaf_points = show_hold ? hold_points : cur_points;
    assign leaf_tag = show_hold ? hold_tag : cur_tag;
    assign emit_hold = leaf_ready && show_hold;
    assign emit_cur = leaf_ready && !show_hold && cur_leaf;

    // split decision
    logic hold_free;
    logic split_narrow;
    logic split_wide;
    logic cur_free;

    assign hold_free = !hold_valid || emit_hold;
    assign split_narrow = cur_valid && cur_depth == 2'd1 && hold_free;
    assign cur_free = !cur_valid || emit_cur;

    // next stored segment, from the write register, the read register or the store
    logic       need_valid;
    logic [5:0] need_addr;
    logic       need_in_wr;
    logic       need_in_rd;
    logic       second_valid;
    logic [5:0] second_addr;
    logic       need_in_skid;
    logic [5:0] queue_stored;
    logic       take_wr;
    logic       take_rd;
    logic       take_skid;
    logic       take;
    logic       bypass;

    // queue entries in the skid register have no word yet
    assign queue_stored = queue_count - {5'd0, skid_valid};
    assign need_valid = stack_count != 2'd0 || queue_count != 6'd0;
    assign need_addr = (stack_count != 2'd0) ? STACK_BASE + {4'd0, stack_count} - 6'd1 : queue_head;
    assign need_in_skid = stack_count == 2'd0 && queue_stored == 6'd0;
    assign need_in_wr = wr_copy && wr_addr == need_addr && !need_in_skid;
    assign need_in_rd = rd_valid && rd_addr == need_addr && !need_in_skid;

    always_comb begin
        case (stack_count)
            2'd2: begin
                second_valid = 1'b1;
                second_addr = STACK_BASE;
            end
            2'd1: begin
                second_valid = queue_stored != 6'd0;
                second_addr = queue_head;
            end
            default: begin
                second_valid = queue_stored > 6'd1;
                second_addr = queue_next(queue_head);
            end
        endcase
    end

    assign take_wr = cur_free && need_valid && need_in_wr;
    assign take_rd = cur_free && need_valid && !need_in_wr && need_in_rd;
    assign take_skid = cur_free && need_valid && need_in_skid;
    assign take = take_wr || take_rd || take_skid;
    assign bypass = cur_free && !need_valid && in_valid;

    // Arrivals go to the write register ahead of a wide split. They wait in the skid
    // register instead while the write register holds a copy of the stack top that
    // is about to be taken and no push will replace it. The skid register must empty
    // whenever the next curve arrives.
    logic arrive;
    logic wide;
    logic wr_live;
    logic skid_waits;
    logic skid_to_wr;
    logic in_to_wr;
    logic in_to_skid;

    assign arrive = in_valid && !bypass;
    assign wide = cur_valid && cur_depth[1];
    assign wr_live = wr_copy && wr_addr >= STACK_BASE;
    assign skid_waits = skid_valid && !take_skid;
    assign skid_to_wr = skid_waits && (arrive || !wr_live);
    assign in_to_wr = arrive && !skid_waits && (!wr_live || wide);
    assign split_wide = wide && !skid_to_wr && !in_to_wr;
    assign in_to_skid = arrive && !in_to_wr;

    // store port, writes first
    logic       read_want;
    logic [5:0] read_addr;
    logic       read_go;
    logic       fetch_drop;

    assign read_want = (need_in_wr || take) ? second_valid : need_valid && !need_in_skid;
    assign read_addr = (need_in_wr || take) ? second_addr : need_addr;
    assign read_go = !wr_pending && read_want && !(fetch_valid && fetch_addr == read_addr) && !(wr_copy && wr_addr == read_addr);

    assign store_ce = wr_pending || read_go;
    assign store_we = wr_pending;
    assign store_addr = wr_pending ? wr_addr : read_addr;

    // a fetched word goes stale when it is rewritten or taken
    assign fetch_drop = (wr_pending && wr_addr == fetch_addr) || ((take_wr || take_rd) && need_addr == fetch_addr);

    csx_seg_sram u_store (
        .clk   (gated_clk),
`ifdef CSX_FINE_GATING
        .scan_en (scan_en),
`endif
        .ce    (store_ce),
        .we    (store_we),
        .addr  (store_addr),
        .wdata ({5'd0, wr_tag, wr_points}),
        .rdata (store_rdata)
    );

    // clock gate
    logic lane_busy;

    assign lane_busy = cur_valid || hold_valid || wr_pending || stack_count != 2'd0 || queue_count != 6'd0;

    csx_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst || in_valid || lane_busy),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // current segment
    always_ff @(posedge gated_clk) begin
        if (split_narrow || split_wide) begin
            cur_points <= left_points;
            cur_tag <= left_tag;
        end else if (take_wr) begin
            cur_points <= wr_points;
            cur_tag <= wr_tag;
        end else if (take_rd) begin
            cur_points <= rd_points;
            cur_tag <= rd_tag;
        end else if (take_skid) begin
            cur_points <= skid_points;
            cur_tag <= skid_tag;
        end else if (bypass) begin
            cur_points <= in_points;
            cur_tag <= in_tag;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            cur_valid <= 1'b0;
        end else if (take || bypass) begin
            cur_valid <= 1'b1;
        end else if (emit_cur) begin
            cur_valid <= 1'b0;
        end
    end

    // leaf hold
    always_ff @(posedge gated_clk) begin
        if (split_narrow) begin
            hold_points <= right_points;
            hold_tag <= right_tag;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
            hold_after <= 1'b0;
        end else if (split_narrow) begin
            hold_valid <= 1'b1;
            hold_after <= 1'b1;
        end else begin
            if (emit_hold) begin
                hold_valid <= 1'b0;
            end
            if (emit_cur) begin
                hold_after <= 1'b0;
            end
        end
    end

    // input skid
    always_ff @(posedge gated_clk) begin
        if (in_to_skid) begin
            skid_points <= in_points;
            skid_tag <= in_tag;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
        end else if (in_to_skid) begin
            skid_valid <= 1'b1;
        end else if (take_skid || skid_to_wr) begin
            skid_valid <= 1'b0;
        end
    end

    // write register
    always_ff @(posedge gated_clk) begin
        if (skid_to_wr) begin
            wr_points <= skid_points;
            wr_tag <= skid_tag;
            wr_addr <= queue_tail;
        end else if (in_to_wr) begin
            wr_points <= in_points;
            wr_tag <= in_tag;
            wr_addr <= queue_tail;
        end else if (split_wide) begin
            wr_points <= right_points;
            wr_tag <= right_tag;
            wr_addr <= STACK_BASE + {4'd0, stack_count};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            wr_pending <= 1'b0;
            wr_copy <= 1'b0;
        end else begin
            wr_pending <= skid_to_wr || in_to_wr || split_wide;
            if (skid_to_wr || in_to_wr || split_wide) begin
                wr_copy <= 1'b1;
            end else if ((take_wr || take_rd) && need_addr == wr_addr) begin
                wr_copy <= 1'b0;
            end
        end
    end

    // read data, loaded straight from the macros
    always_ff @(posedge gated_clk) begin
        rd_points <= store_rdata[479:0];
        rd_tag <= store_rdata[506:480];
        rd_addr <= fetch_addr;
    end

    always_ff @(posedge gated_clk) begin
        if (read_go) begin
            fetch_addr <= read_addr;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            fetch_valid <= read_go || (fetch_valid && !fetch_drop);
            rd_valid <= fetch_valid && !fetch_drop;
        end
    end

    // queue and stack pointers
    logic [5:0] queue_count_next;

    always_comb begin
        queue_count_next = queue_count;
        if (arrive && !(take && stack_count == 2'd0)) begin
            queue_count_next = queue_count + 6'd1;
        end else if (!arrive && take && stack_count == 2'd0) begin
            queue_count_next = queue_count - 6'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            queue_head <= 6'd0;
            queue_tail <= 6'd0;
            queue_count <= 6'd0;
            stack_count <= 2'd0;
            room <= 1'b1;
        end else begin
            if (skid_to_wr || in_to_wr) begin
                queue_tail <= queue_next(queue_tail);
            end
            if ((take_wr || take_rd) && stack_count == 2'd0) begin
                queue_head <= queue_next(queue_head);
            end
            queue_count <= queue_count_next;
            if (split_wide) begin
                stack_count <= stack_count + 2'd1;
            end else if (take && stack_count != 2'd0) begin
                stack_count <= stack_count - 2'd1;
            end
            room <= queue_count_next <= QUEUE_WORDS - 6'd2;
        end
    end

endmodule
