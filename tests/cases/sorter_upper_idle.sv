// Sorter with free lane inputs: its output entries 8 to 15 stay invalid

module sorter_upper_idle #(
    parameter int unsigned LANES = 8
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   flush,
    input  logic [39:0]            release_pointer,
    input  logic [LANES-1:0]       lane_valid,
    input  logic [LANES-1:0][10:0] lane_key,
    input  logic [LANES-1:0][5:0]  lane_condition,
    input  logic [LANES-1:0][3:0]  lane_link
);

    logic [10:0]       key_base;
    logic [39:0]       window_end;
    logic [15:0]       sorted_valid;
    logic [15:0][10:0] sorted_key;
    logic [15:0][5:0]  sorted_condition;
    logic [15:0][3:0]  sorted_link;
    logic [10:0]       sorted_base;

    gtu_sorter #(
        .LANES (LANES)
    ) u_sorter (
        .clk              (clk),
        .reset_n          (reset_n),
        .flush            (flush),
        .release_pointer  (release_pointer),
        .key_base         (key_base),
        .window_end       (window_end),
        .lane_valid       (lane_valid),
        .lane_key         (lane_key),
        .lane_condition   (lane_condition),
        .lane_link        (lane_link),
        .sorted_valid     (sorted_valid),
        .sorted_key       (sorted_key),
        .sorted_condition (sorted_condition),
        .sorted_link      (sorted_link),
        .sorted_base      (sorted_base)
    );

    // The stage registers start unknown, so the property holds from the first reset on
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        reset_seen <= reset_seen || !reset_n;
    end

    always_comb begin
        if (reset_seen) begin
            assert (sorted_valid[15:8] == '0);
        end
    end

    // the lower half can still fill up
    always_comb begin
        cover (reset_seen && sorted_valid[7:0] == 8'hFF);
    end

endmodule
