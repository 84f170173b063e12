module csx_curve_in (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_early,
    input  logic         accept_enable,
    input  logic         curve_valid,
    output logic         curve_ready,
    input  logic [511:0] curve_points,
    input  logic [31:0]  curve_id,
    input  logic         curve_strand_start,
    input  logic         curve_mode,
    output logic         out_valid,
    input  logic         out_ready,
    output logic [511:0] out_points,
    output logic [31:0]  out_id,
    output logic         out_strand_start,
    output logic         out_mode,
    output logic         accepted
);

    logic         main_valid;
    logic [511:0] main_points;
    logic [31:0]  main_id;
    logic         main_strand_start;
    logic         main_mode;

    logic         spare_valid;
    logic [511:0] spare_points;
    logic [31:0]  spare_id;
    logic         spare_strand_start;
    logic         spare_mode;

    logic take;
    logic pop;
    logic main_load;
    logic spare_load;
    logic main_valid_next;
    logic spare_valid_next;

    assign take = curve_valid & curve_ready;
    assign pop = main_valid & out_ready;
    assign main_load = ~main_valid | pop;
    assign spare_load = take & ~main_load;

    // occupancy
    always_comb begin
        main_valid_next = main_valid;
        spare_valid_next = spare_valid;
        if (main_load) begin
            main_valid_next = spare_valid | take;
            spare_valid_next = 1'b0;
        end
        if (spare_load) begin
            spare_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
            spare_valid <= 1'b0;
            accepted <= 1'b0;
        end else begin
            main_valid <= main_valid_next;
            spare_valid <= spare_valid_next;
            accepted <= take;
        end
    end

    // The port register is also cleared by the reset pipeline's stage before
    // rst, so it is low in every cycle in which rst is asserted: the last
    // curve is taken at the edge before rst rises, by logic not yet in reset.
    always_ff @(posedge clk) begin
        if (rst_early | rst) begin
            curve_ready <= 1'b0;
        end else begin
            curve_ready <= accept_enable & ~spare_valid_next;
        end
    end

    // head entry
    always_ff @(posedge clk) begin
        if (main_load) begin
            if (spare_valid) begin
                main_points <= spare_points;
                main_id <= spare_id;
                main_strand_start <= spare_strand_start;
                main_mode <= spare_mode;
            end else begin
                main_points <= curve_points;
                main_id <= curve_id;
                main_strand_start <= curve_strand_start;
                main_mode <= curve_mode;
            end
        end
    end

    // skid entry
    always_ff @(posedge clk) begin
        if (spare_load) begin
            spare_points <= curve_points;
            spare_id <= curve_id;
            spare_strand_start <= curve_strand_start;
            spare_mode <= curve_mode;
        end
    end

    assign out_valid = main_valid;
    assign out_points = main_points;
    assign out_id = main_id;
    assign out_strand_start = main_strand_start;
    assign out_mode = main_mode;

endmodule
