module csx_rob #(
    parameter int LANES = 2
) (
    input  logic                    clk,
    input  logic                    rst,
`ifdef CSX_FINE_GATING
    input  logic                    scan_en,
`endif
    input  logic [LANES-1:0]        wr_valid,
    output logic [LANES-1:0]        wr_ready,
    input  logic [LANES-1:0][7:0]   wr_slot,
    input  logic [LANES-1:0][127:0] wr_data,
    output logic [1:0]              rec_valid,
    input  logic                    rec_ready,
    output logic [255:0]            rec_data,
    output logic [1:0]              drain_count
);

    localparam int LW = (LANES > 1) ? $clog2(LANES) : 1;

    // input registers, two entries per emitter
    logic [LANES-1:0]        head_valid;
    logic [LANES-1:0][7:0]   head_slot;
    logic [LANES-1:0][127:0] head_data;
    logic [LANES-1:0]        tail_valid;
    logic [LANES-1:0][7:0]   tail_slot;
    logic [LANES-1:0][127:0] tail_data;

    logic [LANES-1:0] push;
    logic [LANES-1:0] pop;
    logic [LANES-1:0] head_load;
    logic [LANES-1:0] head_valid_next;
    logic [LANES-1:0] tail_valid_next;

    // bank arbitration and write registers
    logic [1:0][LANES-1:0] request;
    logic [1:0][LANES-1:0] grant;
    logic [1:0][LW-1:0]    favored;
    logic [1:0][LW-1:0]    favored_next;
    logic [1:0]            conflict;

    logic [1:0]            bank_wen;
    logic [1:0][6:0]       bank_waddr;
    logic [1:0][127:0]     bank_wdata;
    logic [1:0][6:0]       grant_addr;
    logic [1:0][127:0]     grant_data;

    // drain
    logic [1:0][127:0]     valid;
    logic [7:0]            head;
    logic [7:0]            head_next;
    logic [1:0][6:0]       bank_raddr;
    logic [1:0]            bank_ren;
    logic [1:0][127:0]     bank_rdata;
    logic [1:0]            valid_at;
    logic                  first_bank;
    logic                  first_ready;
    logic                  second_ready;
    logic                  read;
    logic                  read_two;

    logic                  macro_valid;
    logic                  macro_two;
    logic                  macro_odd_first;
    logic                  macro_move;
    logic [255:0]          macro_records;

    logic                  skid_valid;
    logic                  skid_two;
    logic [255:0]          skid_data;
    logic                  take;

    // input registers
    assign push = wr_valid & wr_ready;
    assign pop = head_valid & (grant[0] | grant[1]);
    assign head_load = ~head_valid | pop;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            head_valid_next[lane] = head_valid[lane];
            tail_valid_next[lane] = tail_valid[lane];
            if (head_load[lane]) begin
                head_valid_next[lane] = tail_valid[lane] | push[lane];
                tail_valid_next[lane] = tail_valid[lane] & push[lane];
            end else if (push[lane]) begin
                tail_valid_next[lane] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid <= '0;
            tail_valid <= '0;
            wr_ready <= '0;
        end else begin
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
            wr_ready <= ~(head_valid_next & tail_valid_next);
        end
    end

`ifdef CSX_FINE_GATING
    // entry clocks
    // The tail takes every pushed record. Where the head takes it instead, the
    // tail is empty after the edge, so the extra load does no harm.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
        logic head_clk;
        logic tail_clk;

        csx_clock_gate u_clock_gate_head (
            .clk         (clk),
            .enable      (head_load[lane] & (tail_valid[lane] | wr_valid[lane])),
            .test_enable (scan_en),
            .gated_clk   (head_clk)
        );

        csx_clock_gate u_clock_gate_tail (
            .clk         (clk),
            .enable      (push[lane]),
            .test_enable (scan_en),
            .gated_clk   (tail_clk)
        );

        always_ff @(posedge head_clk) begin
            if (tail_valid[lane]) begin
                head_slot[lane] <= tail_slot[lane];
                head_data[lane] <= tail_data[lane];
            end else begin
                head_slot[lane] <= wr_slot[lane];
                head_data[lane] <= wr_data[lane];
            end
        end

        always_ff @(posedge tail_clk) begin
            tail_slot[lane] <= wr_slot[lane];
            tail_data[lane] <= wr_data[lane];
        end
    end
`else
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (head_load[lane]) begin
                if (tail_valid[lane]) begin
                    head_slot[lane] <= tail_slot[lane];
                    head_data[lane] <= tail_data[lane];
                end else begin
                    head_slot[lane] <= wr_slot[lane];
                    head_data[lane] <= wr_data[lane];
                end
            end
            if (push[lane] && (tail_valid[lane] || !head_load[lane])) begin
                tail_slot[lane] <= wr_slot[lane];
                tail_data[lane] <= wr_data[lane];
            end
        end
    end
`endif

    // bank arbitration
    // On a conflict the favored lane wins and the turn passes to the next
    // requesting lane, so with two lanes the loser of a conflict wins the next.
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            int winner;
            int count;
            logic found;
            logic passed;

            winner = 0;
            count = 0;
            found = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                request[bank][lane] = head_valid[lane] & (head_slot[lane][0] == bank[0]);
                count = count + int'(request[bank][lane]);
            end
            conflict[bank] = count > 1;

            grant[bank] = '0;
            for (int step = 0; step < LANES; step++) begin
                int lane;
                lane = int'(favored[bank]) + step;
                if (lane >= LANES) begin
                    lane = lane - LANES;
                end
                if (!found && request[bank][lane]) begin
                    grant[bank][lane] = 1'b1;
                    winner = lane;
                    found = 1'b1;
                end
            end

            favored_next[bank] = favored[bank];
            passed = 1'b0;
            for (int step = 1; step < LANES; step++) begin
                int lane;
                lane = winner + step;
                if (lane >= LANES) begin
                    lane = lane - LANES;
                end
                if (!passed && request[bank][lane]) begin
                    favored_next[bank] = LW'(lane);
                    passed = 1'b1;
                end
            end

            grant_addr[bank] = '0;
            grant_data[bank] = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (grant[bank][lane]) begin
                    grant_addr[bank] = grant_addr[bank] | head_slot[lane][7:1];
                    grant_data[bank] = grant_data[bank] | head_data[lane];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (rst) begin
                favored[bank] <= '0;
                bank_wen[bank] <= 1'b0;
            end else begin
                if (conflict[bank]) begin
                    favored[bank] <= favored_next[bank];
                end
                bank_wen[bank] <= |request[bank];
            end
        end
    end

`ifdef CSX_FINE_GATING
    // write register clocks
    // The write registers load only with a grant, so the macro's address and
    // data inputs hold still between writes.
    for (genvar bank = 0; bank < 2; bank++) begin : g_write
        logic write_clk;

        csx_clock_gate u_clock_gate_write (
            .clk         (clk),
            .enable      (|request[bank]),
            .test_enable (scan_en),
            .gated_clk   (write_clk)
        );

        always_ff @(posedge write_clk) begin
            bank_waddr[bank] <= grant_addr[bank];
            bank_wdata[bank] <= grant_data[bank];
        end
    end
`else
    always_ff @(posedge clk) begin
        bank_waddr <= grant_addr;
        bank_wdata <= grant_data;
    end
`endif

    // banks
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        csx_rob_rf u_rf (
            .clk   (clk),
`ifdef CSX_FINE_GATING
            .scan_en (scan_en),
`endif
            .wen   (bank_wen[bank]),
            .waddr (bank_waddr[bank]),
            .wdata (bank_wdata[bank]),
            .ren   (bank_ren[bank]),
            .raddr (bank_raddr[bank]),
            .rdata (bank_rdata[bank])
        );
    end

    // read decision
    // A slot is marked valid at the edge that writes it, so a read that
    // depends on its valid bit reaches the macro one edge later at the earliest.
    assign valid_at[0] = valid[0][bank_raddr[0]];
    assign valid_at[1] = valid[1][bank_raddr[1]];
    assign first_bank = head[0];
    assign first_ready = first_bank ? valid_at[1] : valid_at[0];
    assign second_ready = first_bank ? valid_at[0] : valid_at[1];

    assign macro_move = macro_valid & ~skid_valid;
    assign read = first_ready & (~macro_valid | ~skid_valid);
    assign read_two = read & second_ready;

    assign bank_ren[0] = first_bank ? read_two : read;
    assign bank_ren[1] = first_bank ? read : read_two;

    assign head_next = head + {7'd0, read} + {7'd0, read_two};

    always_ff @(posedge clk) begin
        if (rst) begin
            head <= 8'd0;
            bank_raddr[0] <= 7'd0;
            bank_raddr[1] <= 7'd0;
        end else begin
            head <= head_next;
            bank_raddr[0] <= head_next[7:1] + {6'd0, head_next[0]};
            bank_raddr[1] <= head_next[7:1];
        end
    end

    // valid bits
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (rst) begin
                valid[bank] <= '0;
            end else begin
                if (bank_ren[bank]) begin
                    valid[bank][bank_raddr[bank]] <= 1'b0;
                end
                if (bank_wen[bank]) begin
                    valid[bank][bank_waddr[bank]] <= 1'b1;
                end
            end
        end
    end

    // read data waits at the macro outputs until it can move on
    always_ff @(posedge clk) begin
        if (rst) begin
            macro_valid <= 1'b0;
        end else if (read) begin
            macro_valid <= 1'b1;
        end else if (macro_move) begin
            macro_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (read) begin
            macro_two <= read_two;
            macro_odd_first <= first_bank;
        end
    end

    assign macro_records[127:0] = macro_odd_first ? bank_rdata[1] : bank_rdata[0];
    assign macro_records[255:128] = macro_odd_first ? bank_rdata[0] : bank_rdata[1];

    // output and skid registers
    assign take = rec_valid[0] & rec_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            rec_valid <= 2'b00;
            skid_valid <= 1'b0;
            drain_count <= 2'd0;
        end else begin
            if (!rec_valid[0] || take) begin
                if (skid_valid) begin
                    rec_valid <= {skid_two, 1'b1};
                    skid_valid <= 1'b0;
                end else if (macro_move) begin
                    rec_valid <= {macro_two, 1'b1};
                end else begin
                    rec_valid <= 2'b00;
                end
            end else if (macro_move) begin
                skid_valid <= 1'b1;
            end
            drain_count <= take ? {rec_valid[1], ~rec_valid[1]} : 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rec_valid[0] || take) begin
            if (skid_valid) begin
                rec_data <= skid_data;
            end else begin
                rec_data <= macro_records;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rec_valid[0] && !take && macro_move) begin
            skid_two <= macro_two;
            skid_data <= macro_records;
        end
    end

endmodule
