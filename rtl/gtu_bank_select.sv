// Bank select (c9): merges the sorted entries of one bucket and gives each bank its oldest bucket.
// Entries arrive sorted by key, so an entry loses its bank exactly when an earlier entry
// has the same bank and a different key. Every winning entry of a bank belongs to the same
// bucket, and their condition bits are ORed into that bank's write. Losers go back to
// their link's replay register. The oldest losing bucket of each clock is kept for eight
// clocks, the longest time from losing to the clock in which the replay is bank-selected
// again, so release can hold back a bucket that still has a replay in flight.

module gtu_bank_select (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              flush,

    // sorted entries, valid during c9
    input  logic [15:0]       sorted_valid,
    input  logic [15:0][10:0] sorted_key,
    input  logic [15:0][5:0]  sorted_condition,
    input  logic [15:0][3:0]  sorted_link,
    input  logic [10:0]       sorted_base,

    // bank writes, registered in the banks
    output logic [15:0]       bank_write,
    output logic [15:0][6:0]  bank_row,
    output logic [15:0][63:0] bank_bits,

    // replays, registered at the links
    output logic [15:0]       replay_load,
    output logic [15:0][10:0] replay_bucket,
    output logic [15:0][5:0]  replay_condition,

    // oldest losing bucket of each of the last eight clocks
    output logic [7:0]        loser_valid,
    output logic [7:0][10:0]  loser_bucket
);

    // Buckets and conditions
    logic [15:0][10:0] bucket;
    logic [15:0][63:0] condition_bit;

    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
        assign bucket[entry]        = sorted_key[entry] + sorted_base;
        assign condition_bit[entry] = 64'd1 << sorted_condition[entry];
    end

    // Winners and losers: same bank means same low key bits, as every key has the same base
    logic [15:0] beaten;
    logic [15:0] win;
    logic [15:0] lose;

    always_comb begin
        beaten = '0;
        for (int entry = 1; entry < 16; entry++) begin
            for (int earlier = 0; earlier < entry; earlier++) begin
                beaten[entry] = beaten[entry]
                              | (sorted_key[earlier][3:0] == sorted_key[entry][3:0] && sorted_key[earlier] != sorted_key[entry]);
            end
        end
    end

    assign win  = sorted_valid & ~beaten;
    assign lose = sorted_valid & beaten;

    // Bank crossbar
    logic [15:0][15:0] bank_take;

    always_comb begin
        for (int bank = 0; bank < 16; bank++) begin
            for (int entry = 0; entry < 16; entry++) begin
                bank_take[bank][entry] = win[entry] && bucket[entry][3:0] == 4'(bank);
            end
        end
    end

    always_comb begin
        for (int bank = 0; bank < 16; bank++) begin
            bank_write[bank] = |bank_take[bank];
            bank_row[bank]   = '0;
            bank_bits[bank]  = '0;
            for (int entry = 0; entry < 16; entry++) begin
                bank_row[bank]  = bank_row[bank] | ({7{bank_take[bank][entry]}} & bucket[entry][10:4]);
                bank_bits[bank] = bank_bits[bank] | ({64{bank_take[bank][entry]}} & condition_bit[entry]);
            end
        end
    end

    // Replay crossbar: a link has at most one entry in a batch
    logic [15:0][15:0] link_take;

    always_comb begin
        for (int link = 0; link < 16; link++) begin
            for (int entry = 0; entry < 16; entry++) begin
                link_take[link][entry] = lose[entry] && sorted_link[entry] == 4'(link);
            end
        end
    end

    always_comb begin
        for (int link = 0; link < 16; link++) begin
            replay_load[link]      = |link_take[link];
            replay_bucket[link]    = '0;
            replay_condition[link] = '0;
            for (int entry = 0; entry < 16; entry++) begin
                replay_bucket[link]    = replay_bucket[link] | ({11{link_take[link][entry]}} & bucket[entry]);
                replay_condition[link] = replay_condition[link] | ({6{link_take[link][entry]}} & sorted_condition[entry]);
            end
        end
    end

    // Oldest loser: the first loser in sorted order
    logic        loser_seen;
    logic [10:0] oldest_bucket;

    always_comb begin
        loser_seen    = 1'b0;
        oldest_bucket = '0;
        for (int entry = 0; entry < 16; entry++) begin
            oldest_bucket = oldest_bucket | ({11{lose[entry] && !loser_seen}} & bucket[entry]);
            loser_seen    = loser_seen | lose[entry];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || flush) begin
            loser_valid <= '0;
        end else begin
            loser_valid <= {loser_valid[6:0], |lose};
        end
    end

    always_ff @(posedge clk) begin
        loser_bucket <= {loser_bucket[6:0], oldest_bucket};
    end

    // Checks: sorted order, one entry per link, and a loser only ever yields to an older bucket
    for (genvar entry = 0; entry < 15; entry++) begin : g_order_check
        assert property (@(posedge clk) disable iff (!reset_n)
            !sorted_valid[entry + 1] || (sorted_valid[entry] && sorted_key[entry] <= sorted_key[entry + 1]));
    end

    for (genvar link = 0; link < 16; link++) begin : g_link_check
        assert property (@(posedge clk) disable iff (!reset_n) (link_take[link] & (link_take[link] - 16'd1)) == '0);
    end

    for (genvar entry = 0; entry < 16; entry++) begin : g_loser_check
        logic [15:0] older_winner;

        for (genvar other = 0; other < 16; other++) begin : g_other
            assign older_winner[other] = win[other]
                                      && sorted_key[other][3:0] == sorted_key[entry][3:0]
                                      && sorted_key[other] < sorted_key[entry];
        end

        assert property (@(posedge clk) disable iff (!reset_n) !lose[entry] || older_winner != '0);
    end

endmodule
