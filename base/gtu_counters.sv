// Release 1.0's counter block (rtl/gtu_counters.sv at commit 16157a8), kept to rebuild release 1.0's layout, the start of the 1.1 ECO
// Event and sequencer counters, 32 bits, wrapping, cleared by reset and run start.
// Each count is kept as two 16-bit halves. A flag registered with the lower half tells
// when that half is all ones, so the carry into the upper half starts at a register and
// no path runs through more than 16 bits of a count.

module gtu_counters (
    input  logic              core_clk,
    input  logic              core_reset_n,
    input  logic              scan_en,
    input  logic              run_start,

    input  logic [15:0]       late_event,
    input  logic [15:0]       parity_error,
    input  logic [15:0]       malformed_word,

    input  logic              step_valid,
    input  logic [2:0]        step_state,
    input  logic              step_hit,
    input  logic              step_fire,

    output logic [15:0][31:0] late_count,
    output logic [15:0][31:0] parity_count,
    output logic [15:0][31:0] malformed_count,
    output logic [7:0][31:0]  hit_count,
    output logic [31:0]       trigger_count
);

    localparam int COUNTS = 57;

    logic clear;

    assign clear = !core_reset_n || run_start;

    // The event strobes are registered first, since they come from the port
    logic [15:0] late_strobe;
    logic [15:0] parity_strobe;
    logic [15:0] malformed_strobe;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            late_strobe      <= 16'd0;
            parity_strobe    <= 16'd0;
            malformed_strobe <= 16'd0;
        end else begin
            late_strobe      <= late_event;
            parity_strobe    <= parity_error;
            malformed_strobe <= malformed_word;
        end
    end

    // Increments, in the order of the outputs below
    logic [7:0]        state_hit;
    logic [COUNTS-1:0] strobe;

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            state_hit[s] = step_valid && step_hit && step_state == 3'(s);
        end
    end

    assign strobe = {step_valid && step_fire, state_hit, malformed_strobe, parity_strobe, late_strobe};

    // Counts, each behind a clock gate that opens on its strobe or a clear
    logic [COUNTS-1:0][31:0] count;

    for (genvar i = 0; i < COUNTS; i++) begin : g_count
        logic        count_clk;
        logic [15:0] lower;
        logic [15:0] upper;
        logic        full;

        gtu_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (strobe[i] || clear),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk) begin
            if (clear) begin
                lower <= 16'd0;
                upper <= 16'd0;
                full  <= 1'b0;
            end else begin
                lower <= lower + 16'd1;
                upper <= upper + {15'd0, full};
                full  <= lower == 16'hFFFE;
            end
        end

        assign count[i] = {upper, lower};
    end

    assign late_count      = count[15:0];
    assign parity_count    = count[31:16];
    assign malformed_count = count[47:32];
    assign hit_count       = count[55:48];
    assign trigger_count   = count[56];

endmodule
