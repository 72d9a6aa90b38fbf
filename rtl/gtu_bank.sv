// Reorder-buffer bank: write registers, row valid bits, the SRAM and this bank's part of the read mux.
// A valid bit per row replaces clearing. A write to an invalid row writes the merged
// condition bits with a full mask and sets the bit, a write to a valid row masks with the
// bits themselves, and a read clears the bit. A row whose bit was clear reads as zero,
// because its data is not switched onto the read bus.

module gtu_bank #(
    parameter logic [3:0] BANK = 4'd0
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        flush,
    input  logic        scan_en,

    // write from bank select, during c9
    input  logic        write_in,
    input  logic [6:0]  write_row_in,
    input  logic [63:0] write_bits_in,

    // read address from release, during c10
    input  logic        read_valid,
    input  logic [3:0]  read_bank,
    input  logic [6:0]  read_row,

    // read bus of the SRAM row, during c11
    input  logic [63:0] read_bus_in,
    output logic [63:0] read_bus_out
);

    // Write registers (c10)
    logic        write_enable;
    logic [6:0]  write_row;
    logic [63:0] write_bits;

    always_ff @(posedge clk) begin
        if (!reset_n || flush) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= write_in;
        end
    end

    always_ff @(posedge clk) begin
        if (write_in) begin
            write_row  <= write_row_in;
            write_bits <= write_bits_in;
        end
    end

    // Row valid bits
    logic [127:0] row_valid;
    logic [127:0] row_set;
    logic [127:0] row_clear;
    logic         read_enable;
    logic         write_row_valid;
    logic         read_row_valid;
    logic [63:0]  write_mask;

    assign read_enable     = read_valid && read_bank == BANK;
    assign row_set         = write_enable ? 128'd1 << write_row : '0;
    assign row_clear       = read_enable ? 128'd1 << read_row : '0;
    assign write_row_valid = row_valid[write_row];
    assign read_row_valid  = row_valid[read_row];
    assign write_mask      = write_row_valid ? write_bits : '1;

    always_ff @(posedge clk) begin
        if (!reset_n || flush) begin
            row_valid <= '0;
        end else begin
            row_valid <= (row_valid | row_set) & ~row_clear;
        end
    end

    // SRAM
    logic [63:0] read_data;

    gtu_sram_128x64 u_sram (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_row),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_row),
        .write_data    (write_bits),
        .write_mask    (write_mask)
    );

    // Read select (c11) and this bank's part of the read mux
    logic read_select;

    always_ff @(posedge clk) begin
        if (!reset_n || flush) begin
            read_select <= 1'b0;
        end else begin
            read_select <= read_enable && read_row_valid;
        end
    end

    assign read_bus_out = read_bus_in | ({64{read_select}} & read_data);

    // Checks
    assert property (@(posedge clk) disable iff (!reset_n) !(write_enable && read_enable && write_row == read_row));

endmodule
