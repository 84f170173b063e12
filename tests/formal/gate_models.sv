// clock gate cell of the kit, enable latched while CLK is low
module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic latched;

    always_latch begin
        if (!CLK)
            latched = ENA || SE;
    end

    assign GCLK = CLK && latched;

endmodule

// The store returns free data in every step, so the proof holds whatever it reads.
module fakeram7_64x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [5:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    (* anyseq *) logic [255:0] free_data;

    assign rd_out = free_data;

endmodule
