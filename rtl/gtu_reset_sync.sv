// Reset synchronizer: asserts asynchronously, releases after two clock edges

module gtu_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Test mode passes the reset port straight, so scan capture controls reset.
    // Written as an OR because the stages are already clear while the port is low,
    // and then the raw port reaches no flop while test_mode is 0.
    assign reset_n_out = second_stage || (test_mode && reset_n_in);

endmodule
