// Inputs of the wrappers come from flops on their clock, so they change only
// at its rising edge, as in the design. The test enable is a free input of
// its own, or held low.

// The proof compares one word of each macro, at an address that the solver
// picks and holds, and the read data whenever the last read was of that
// word. It holds for every address, so every word and every read are covered.
module store_gate_miter #(
    parameter bit SCAN_FREE = 1'b0
) (
    input  logic         clk,
    input  logic         scan_request,
    input  logic         ce_request,
    input  logic         we_request,
    input  logic [5:0]   addr_request,
    input  logic [511:0] wdata_request
);

    logic         scan_en;
    logic         ce;
    logic         we;
    logic [5:0]   addr;
    logic [511:0] wdata;

    assign scan_en = SCAN_FREE && scan_request;

    always_ff @(posedge clk) begin
        ce <= ce_request;
        we <= we_request;
        addr <= addr_request;
        wdata <= wdata_request;
    end

    logic [511:0] gated_rdata;
    logic [511:0] plain_rdata;

    csx_seg_sram_gated u_gated (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (we),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (gated_rdata)
    );

    csx_seg_sram_plain u_plain (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (plain_rdata)
    );

    // word under comparison
    logic [5:0] probe;
    logic       probe_read;

    always_ff @(posedge clk)
        probe <= probe;

    always_ff @(posedge clk)
        if (ce && !we)
            probe_read <= addr == probe;

    logic [1:0][255:0] gated_word;
    logic [1:0][255:0] plain_word;

    assign gated_word[0] = u_gated.g_macro[0].u_ram.memory[probe];
    assign gated_word[1] = u_gated.g_macro[1].u_ram.memory[probe];
    assign plain_word[0] = u_plain.g_macro[0].u_ram.memory[probe];
    assign plain_word[1] = u_plain.g_macro[1].u_ram.memory[probe];

    // any equal start
    logic first = 1'b1;

    always_ff @(posedge clk)
        first <= 1'b0;

    always_comb begin
        if (first) begin
            assume (gated_word == plain_word);
            assume (!probe_read || gated_rdata == plain_rdata);
        end
        assert (gated_word == plain_word);
        assert (!probe_read || gated_rdata == plain_rdata);
    end

endmodule

// The register file returns unknown data on a read of the word that is
// written at the same edge. Those reads are left out of the comparison,
// unless COMPARE_COLLISIONS is set, which must fail because the unknown value
// is free in each copy.
module bank_gate_miter #(
    parameter bit SCAN_FREE = 1'b0,
    parameter bit COMPARE_COLLISIONS = 1'b0
) (
    input  logic         clk,
    input  logic         scan_request,
    input  logic         wen_request,
    input  logic [6:0]   waddr_request,
    input  logic [127:0] wdata_request,
    input  logic         ren_request,
    input  logic [6:0]   raddr_request
);

    logic         scan_en;
    logic         wen;
    logic [6:0]   waddr;
    logic [127:0] wdata;
    logic         ren;
    logic [6:0]   raddr;

    assign scan_en = SCAN_FREE && scan_request;

    always_ff @(posedge clk) begin
        wen <= wen_request;
        waddr <= waddr_request;
        wdata <= wdata_request;
        ren <= ren_request;
        raddr <= raddr_request;
    end

    logic [127:0] gated_rdata;
    logic [127:0] plain_rdata;

    csx_rob_rf_gated u_gated (
        .clk     (clk),
        .scan_en (scan_en),
        .wen     (wen),
        .waddr   (waddr),
        .wdata   (wdata),
        .ren     (ren),
        .raddr   (raddr),
        .rdata   (gated_rdata)
    );

    csx_rob_rf_plain u_plain (
        .clk   (clk),
        .wen   (wen),
        .waddr (waddr),
        .wdata (wdata),
        .ren   (ren),
        .raddr (raddr),
        .rdata (plain_rdata)
    );

    // word under comparison
    logic [6:0] probe;
    logic       probe_read;
    logic       collision;

    assign collision = wen && waddr == raddr;

    always_ff @(posedge clk)
        probe <= probe;

    always_ff @(posedge clk)
        if (ren)
            probe_read <= raddr == probe && (COMPARE_COLLISIONS || !collision);

    logic [1:0][63:0] gated_word;
    logic [1:0][63:0] plain_word;

    assign gated_word[0] = u_gated.u_macro_lo.mem[probe];
    assign gated_word[1] = u_gated.u_macro_hi.mem[probe];
    assign plain_word[0] = u_plain.u_macro_lo.mem[probe];
    assign plain_word[1] = u_plain.u_macro_hi.mem[probe];

    // any equal start
    logic first = 1'b1;

    always_ff @(posedge clk)
        first <= 1'b0;

    always_comb begin
        if (first) begin
            assume (gated_word == plain_word);
            assume (!probe_read || gated_rdata == plain_rdata);
        end
        assert (gated_word == plain_word);
        assert (!probe_read || gated_rdata == plain_rdata);
    end

endmodule
