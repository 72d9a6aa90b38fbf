// Global watermark G: the minimum of the link watermarks over the enabled links.
// The 16-way minimum takes two register stages (groups of four in c4, the last four
// in c5), so G is valid in c6. G is then delayed to c8, a clock ahead of the release
// decision in c9, where release compares it with R; the total delay matches the depth
// from the sorter input to the SRAM write.
// A link that is being enabled follows the larger of G and the release pointer, so it
// can never promise less than a bucket that is already released.

module gtu_watermark (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              flush,
    input  logic [39:0]       start_cycle,
    input  logic [39:0]       release_pointer,

    // link watermarks, valid from c4
    input  logic [15:0]       link_active,
    input  logic [15:0][39:0] link_watermark,

    output logic [39:0]       global_watermark,
    output logic [39:0]       raise_watermark,
    output logic [39:0]       aligned_watermark,
    output logic              aligned_valid
);

    // Smaller of two candidates; a candidate's top bit marks it as not taking part
    function automatic logic [40:0] smaller(input logic [40:0] first, input logic [40:0] second);
        return first <= second ? first : second;
    endfunction

    // Group minima (c4)
    logic [15:0][40:0] candidate;
    logic [3:0][40:0]  group_minimum;
    logic [3:0]        group_idle;
    logic [3:0][39:0]  group_value;

    for (genvar link = 0; link < 16; link++) begin : g_candidate
        assign candidate[link] = {!link_active[link], link_watermark[link]};
    end

    for (genvar group = 0; group < 4; group++) begin : g_group
        assign group_minimum[group] = smaller(smaller(candidate[4*group], candidate[4*group+1]),
                                              smaller(candidate[4*group+2], candidate[4*group+3]));

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                group_idle[group]  <= 1'b1;
                group_value[group] <= '0;
            end else if (flush) begin
                group_idle[group]  <= group_minimum[group][40];
                group_value[group] <= start_cycle;
            end else begin
                group_idle[group]  <= group_minimum[group][40];
                group_value[group] <= group_minimum[group][39:0];
            end
        end
    end

    // Global minimum (c5); G keeps its value while no link takes part
    logic [40:0] total_minimum;
    logic        global_valid;

    assign total_minimum = smaller(smaller({group_idle[0], group_value[0]}, {group_idle[1], group_value[1]}),
                                   smaller({group_idle[2], group_value[2]}, {group_idle[3], group_value[3]}));

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            global_valid     <= 1'b0;
            global_watermark <= '0;
        end else if (flush) begin
            global_valid     <= !total_minimum[40];
            global_watermark <= start_cycle;
        end else begin
            global_valid <= !total_minimum[40];
            if (!total_minimum[40]) begin
                global_watermark <= total_minimum[39:0];
            end
        end
    end

    // Watermark for a link that is settling after its enable
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            raise_watermark <= '0;
        end else if (flush) begin
            raise_watermark <= start_cycle;
        end else begin
            raise_watermark <= global_watermark >= release_pointer ? global_watermark : release_pointer;
        end
    end

    // Delay towards the release decision (c7, c8)
    logic        delay_valid;
    logic [39:0] delay_value;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            delay_valid       <= 1'b0;
            delay_value       <= '0;
            aligned_valid     <= 1'b0;
            aligned_watermark <= '0;
        end else if (flush) begin
            delay_valid       <= 1'b0;
            delay_value       <= start_cycle;
            aligned_valid     <= 1'b0;
            aligned_watermark <= start_cycle;
        end else begin
            delay_valid       <= global_valid;
            delay_value       <= global_watermark;
            aligned_valid     <= delay_valid;
            aligned_watermark <= delay_value;
        end
    end

endmodule
