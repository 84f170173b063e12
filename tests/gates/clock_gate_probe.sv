`timescale 1ns/1ps

// One clock gate below the bench. At each rising edge of its input clock the
// clocked pin must rise exactly once if the enable or the test enable was high
// before that edge, and never otherwise.
module clock_gate_probe #(
    parameter string KIND = "",
    parameter string NAME = ""
) (
    input  logic armed,
    input  logic clk_in,
    input  logic clk_out,
    input  logic enable,
    input  logic test_enable
);

    int   out_edges = 0;
    int   taken = 0;
    int   opened = 0;
    int   closed = 0;
    int   wrong = 0;
    bit   counting = 1'b0;
    logic due;

    always @(posedge clk_out)
        out_edges++;

    // The enable is read at the edge, before the flops that it clocks update
    // it, which is the value that the gate's latch holds.
    always @(posedge clk_in) begin
        counting = armed;
        due = enable || test_enable;
    end

    always @(negedge clk_in) begin
        if (counting) begin
            if ($isunknown(due) || out_edges - taken != int'(due)) begin
                wrong++;
                if (wrong <= 5)
                    $display("ERROR %t %s passed %0d edges in a cycle whose enable was %b", $realtime, NAME,
                             out_edges - taken, due);
            end else if (due) begin
                opened++;
            end else begin
                closed++;
            end
        end
        taken = out_edges;
    end

    function automatic real closed_share();
        return opened + closed == 0 ? 0.0 : real'(closed) / real'(opened + closed);
    endfunction

    final begin
        // an edge after the input clock stopped
        if (counting && out_edges != taken) begin
            wrong++;
            $display("ERROR %s passed %0d edges after the last cycle of its input clock", NAME, out_edges - taken);
        end
        $display("GATE %s %s: %0d cycles closed, %0d open, %0d wrong, %.1f%% closed", KIND, NAME, closed, opened,
                 wrong, 100.0 * closed_share());
    end

endmodule
