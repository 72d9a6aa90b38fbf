// Release: the release pointer R, the read of one bucket per clock and the run start sequence.
// Bucket R is released in a clock (c9) in which the run is on, R < G_aligned, and no
// recorded loser has bucket R. The compare with G_aligned is registered a clock ahead,
// for R and for R + 1, so the decision loop holds no 40-bit compare. The read goes to
// the banks in c10, and the bitmap register takes the ORed row buses at the end of c11.
// A run start holds the event path in flush for 15 clocks, which loads R, G and every W
// with the start cycle and empties every queue.

module gtu_release (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             run_on,
    input  logic             run_start,
    input  logic [39:0]      start_cycle,

    // global watermark a clock ahead of the decision, valid during c8
    input  logic [39:0]      aligned_watermark,
    input  logic             aligned_valid,

    // recorded losers
    input  logic [7:0]       loser_valid,
    input  logic [7:0][10:0] loser_bucket,

    // row buses of the SRAM field, during c11
    input  logic [63:0]      read_bus_first,
    input  logic [63:0]      read_bus_second,

    output logic             flush,
    output logic [39:0]      release_pointer,

    // read address, during c10
    output logic             read_valid,
    output logic [3:0]       read_bank,
    output logic [6:0]       read_row,

    // evaluated design cycle, during c12
    output logic             bucket_valid,
    output logic [39:0]      bucket_cycle,
    output logic [63:0]      bucket_bitmap
);

    localparam logic [3:0] START_CLOCKS = 4'd14;

    // Run start sequence
    logic [3:0] start_count;
    logic       starting;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            start_count <= '0;
            starting    <= 1'b0;
        end else if (run_start) begin
            start_count <= START_CLOCKS;
            starting    <= 1'b1;
        end else begin
            start_count <= start_count - {3'b0, start_count != '0};
            starting    <= start_count > 4'd1;
        end
    end

    assign flush = run_start || starting;

    // Release decision (c9)
    logic [7:0] loser_match;
    logic       blocked;
    logic       release_now;

    for (genvar record = 0; record < 8; record++) begin : g_loser
        assign loser_match[record] = loser_valid[record] && loser_bucket[record] == release_pointer[10:0];
    end

    logic [39:0] pointer_next;
    logic        behind_now;
    logic        behind_next;
    logic        behind;

    assign pointer_next = release_pointer + 40'd1;
    assign behind_now   = aligned_valid && release_pointer < aligned_watermark;
    assign behind_next  = aligned_valid && pointer_next < aligned_watermark;
    assign blocked      = loser_match != '0;
    assign release_now  = run_on && !flush && behind && !blocked;

    // R < G_aligned for the R of the next clock
    always_ff @(posedge clk) begin
        if (!reset_n || flush) begin
            behind <= 1'b0;
        end else begin
            behind <= release_now ? behind_next : behind_now;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            release_pointer <= '0;
        end else if (flush) begin
            release_pointer <= start_cycle;
        end else if (release_now) begin
            release_pointer <= pointer_next;
        end
    end

    // Read address (c10) and read data (c11)
    logic [39:0] read_cycle;
    logic        data_valid;
    logic [39:0] data_cycle;

    always_ff @(posedge clk) begin
        if (!reset_n || flush) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_valid <= release_now;
            data_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (release_now) begin
            read_bank  <= release_pointer[3:0];
            read_row   <= release_pointer[10:4];
            read_cycle <= release_pointer;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            data_cycle <= read_cycle;
        end
    end

    // Bitmap register (c12)
    always_ff @(posedge clk) begin
        if (!reset_n || flush) begin
            bucket_valid <= 1'b0;
        end else begin
            bucket_valid <= data_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (data_valid) begin
            bucket_cycle  <= data_cycle;
            bucket_bitmap <= read_bus_first | read_bus_second;
        end
    end

endmodule
