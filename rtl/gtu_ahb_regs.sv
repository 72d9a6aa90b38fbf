// AHB-Lite slave on the fabric clock, holding the program and control shadow.
// Shadow accesses complete without wait states. A commit and a status or counter read
// each run a four-phase handshake with the core and hold the bus until the core
// acknowledges, and an access that waits on the core ends with ERROR once the core is
// seen in reset. Writes wait while a commit handshake is still busy.

module gtu_ahb_regs (
    input  logic              fabric_clk,
    input  logic              fabric_reset_n,
    input  logic              core_ready,
    input  logic              scan_en,

    input  logic              ahb_hsel,
    input  logic [31:0]       ahb_haddr,
    input  logic [1:0]        ahb_htrans,
    input  logic              ahb_hwrite,
    input  logic [2:0]        ahb_hsize,
    input  logic [31:0]       ahb_hwdata,
    input  logic              ahb_hready,
    output logic              ahb_hreadyout,
    output logic              ahb_hresp,
    output logic [31:0]       ahb_hrdata,

    // Handshakes with the core
    output logic              commit_request,
    output logic              read_request,
    output logic [6:0]        read_index,
    input  logic              commit_acknowledge,
    input  logic              read_acknowledge,
    input  logic [31:0]       read_word,

    // Shadow, held while a commit is busy
    output logic              shadow_run,
    output logic [15:0]       shadow_link_enable,
    output logic [39:0]       shadow_start_cycle,
    output logic [7:0][63:0]  mask_shadow,
    output logic [7:0][63:0]  value_shadow,
    output logic [7:0][2:0]   next_state_shadow,
    output logic [7:0][31:0]  count_shadow
);

    typedef enum logic [2:0] {
        IDLE,
        WRITE_WAIT,
        COMMIT_DATA,
        COMMIT_WAIT,
        READ_IDLE,
        READ_WAIT,
        ERROR_FIRST,
        ERROR_LAST
    } access_state_t;

    // Acknowledge synchronizers
    logic commit_acknowledge_sync;
    logic read_acknowledge_sync;

    gtu_sync u_commit_sync (
        .clk      (fabric_clk),
        .data_in  (commit_acknowledge),
        .data_out (commit_acknowledge_sync)
    );

    gtu_sync u_read_sync (
        .clk      (fabric_clk),
        .data_in  (read_acknowledge),
        .data_out (read_acknowledge_sync)
    );

    // The shadow is cleared four clocks into a fabric reset, because a commit that the
    // core has already started still samples it for up to five core clocks.
    logic [3:0] reset_delay;
    logic       shadow_clear;

    always_ff @(posedge fabric_clk) begin
        reset_delay <= {reset_delay[2:0], fabric_reset_n};
    end

    assign shadow_clear = !fabric_reset_n && !reset_delay[3];

    // Address phase decode
    logic       take;
    logic [7:0] word;
    logic       control_word;
    logic       program_word;
    logic       status_word;
    logic       commit_word;
    logic       legal;

    assign take         = ahb_hsel && ahb_hready && ahb_htrans[1];
    assign word         = ahb_haddr[9:2];
    assign control_word = word[7:3] == 5'd0 && word[2:0] <= 3'd4;
    assign program_word = word[7:6] == 2'b01 && word[2:0] <= 3'd5;
    assign commit_word  = word == 8'd4;

    always_comb begin
        case (word[6:4])
            3'd0:    status_word = word[7] && word[3:0] <= 4'd8;
            3'd1:    status_word = word[7] && !word[3];
            3'd2:    status_word = word[7];
            3'd3:    status_word = word[7];
            3'd4:    status_word = word[7];
            default: status_word = 1'b0;
        endcase
    end

    assign legal = ahb_haddr[31:10] == 22'd0
                && ahb_haddr[1:0] == 2'd0
                && ahb_hsize == 3'd2
                && (control_word || program_word || (status_word && !ahb_hwrite));

    // Handshake status
    logic commit_idle;
    logic commit_busy;
    logic read_idle;

    assign commit_idle = !commit_request && !commit_acknowledge_sync;
    assign commit_busy = !commit_idle && core_ready;
    assign read_idle   = !read_request && !read_acknowledge_sync;

    // Data phase
    access_state_t state;
    access_state_t state_next;
    logic          hready_reg;
    logic          hresp_reg;
    logic          write_now;
    logic          write_next;
    logic [7:0]    data_word;
    logic          commit_next;
    logic          read_next;
    logic          capture_shadow;
    logic          capture_core;

    always_comb begin
        state_next     = state;
        write_next     = 1'b0;
        commit_next    = commit_request;
        read_next      = read_request;
        capture_shadow = 1'b0;
        capture_core   = 1'b0;
        case (state)
            IDLE, ERROR_LAST: begin
                state_next = IDLE;
                if (take) begin
                    if (!legal) begin
                        state_next = ERROR_FIRST;
                    end else if (status_word) begin
                        state_next = core_ready ? READ_IDLE : ERROR_FIRST;
                    end else if (!ahb_hwrite) begin
                        capture_shadow = 1'b1;
                    end else if (commit_busy) begin
                        state_next = WRITE_WAIT;
                    end else if (commit_word) begin
                        state_next = COMMIT_DATA;
                    end else begin
                        write_next = 1'b1;
                    end
                end
            end
            WRITE_WAIT: begin
                if (!core_ready) begin
                    state_next = ERROR_FIRST;
                end else if (!commit_busy) begin
                    if (data_word == 8'd4) begin
                        state_next = COMMIT_DATA;
                    end else begin
                        state_next = IDLE;
                        write_next = 1'b1;
                    end
                end
            end
            COMMIT_DATA: begin
                if (!ahb_hwdata[0]) begin
                    state_next = IDLE;
                end else if (!core_ready) begin
                    state_next = ERROR_FIRST;
                end else if (commit_idle) begin
                    commit_next = 1'b1;
                    state_next  = COMMIT_WAIT;
                end
            end
            COMMIT_WAIT: begin
                if (!core_ready) begin
                    commit_next = 1'b0;
                    state_next  = ERROR_FIRST;
                end else if (commit_acknowledge_sync) begin
                    commit_next = 1'b0;
                    state_next  = IDLE;
                end
            end
            READ_IDLE: begin
                if (!core_ready) begin
                    state_next = ERROR_FIRST;
                end else if (read_idle) begin
                    read_next  = 1'b1;
                    state_next = READ_WAIT;
                end
            end
            READ_WAIT: begin
                if (!core_ready) begin
                    read_next  = 1'b0;
                    state_next = ERROR_FIRST;
                end else if (read_acknowledge_sync) begin
                    read_next    = 1'b0;
                    capture_core = 1'b1;
                    state_next   = IDLE;
                end
            end
            default: begin
                state_next = ERROR_LAST;
            end
        endcase
    end

    always_ff @(posedge fabric_clk) begin
        if (!fabric_reset_n) begin
            state          <= IDLE;
            hready_reg     <= 1'b1;
            hresp_reg      <= 1'b0;
            write_now      <= 1'b0;
            commit_request <= 1'b0;
            read_request   <= 1'b0;
        end else begin
            state          <= state_next;
            hready_reg     <= state_next == IDLE || state_next == ERROR_LAST;
            hresp_reg      <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
            write_now      <= write_next;
            commit_request <= commit_next;
            read_request   <= read_next;
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (take && (state == IDLE || state == ERROR_LAST)) begin
            data_word <= word;
        end
    end

    assign read_index    = data_word[6:0];
    assign ahb_hreadyout = hready_reg && fabric_reset_n;
    assign ahb_hresp     = hresp_reg;

    // Control shadow
    logic        start_low_clk;
    logic [31:0] start_low;
    logic [7:0]  start_high;

    always_ff @(posedge fabric_clk) begin
        if (shadow_clear) begin
            shadow_run         <= 1'b0;
            shadow_link_enable <= 16'd0;
            start_high         <= 8'd0;
        end else if (write_now) begin
            if (data_word == 8'd0) begin
                shadow_run <= ahb_hwdata[0];
            end
            if (data_word == 8'd1) begin
                shadow_link_enable <= ahb_hwdata[15:0];
            end
            if (data_word == 8'd3) begin
                start_high <= ahb_hwdata[7:0];
            end
        end
    end

    gtu_clock_gate u_start_low_gate (
        .clk         (fabric_clk),
        .enable      (shadow_clear || (write_now && data_word == 8'd2)),
        .test_enable (scan_en),
        .gated_clk   (start_low_clk)
    );

    always_ff @(posedge start_low_clk) begin
        start_low <= shadow_clear ? 32'd0 : ahb_hwdata;
    end

    assign shadow_start_cycle = {start_high, start_low};

    // Program shadow, one clock gate a word
    for (genvar s = 0; s < 8; s++) begin : g_state
        logic [4:0][31:0] words;

        for (genvar w = 0; w < 5; w++) begin : g_word
            localparam logic [2:0] OFFSET = (w == 4) ? 3'd5 : 3'(w);

            logic        word_clk;
            logic [31:0] stored;

            gtu_clock_gate u_gate (
                .clk         (fabric_clk),
                .enable      (shadow_clear || (write_now && data_word == {2'b01, 3'(s), OFFSET})),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk) begin
                stored <= shadow_clear ? 32'd0 : ahb_hwdata;
            end

            assign words[w] = stored;
        end

        always_ff @(posedge fabric_clk) begin
            if (shadow_clear) begin
                next_state_shadow[s] <= 3'd0;
            end else if (write_now && data_word == {2'b01, 3'(s), 3'd4}) begin
                next_state_shadow[s] <= ahb_hwdata[2:0];
            end
        end

        assign mask_shadow[s]  = {words[1], words[0]};
        assign value_shadow[s] = {words[3], words[2]};
        assign count_shadow[s] = words[4];
    end

    // Read data
    logic [31:0] shadow_read;
    logic [2:0]  read_state;

    assign read_state = word[5:3];

    always_comb begin
        if (!word[6]) begin
            case (word[2:0])
                3'd0:    shadow_read = {31'd0, shadow_run};
                3'd1:    shadow_read = {16'd0, shadow_link_enable};
                3'd2:    shadow_read = start_low;
                3'd3:    shadow_read = {24'd0, start_high};
                default: shadow_read = {30'd0, !core_ready, !commit_idle};
            endcase
        end else begin
            case (word[2:0])
                3'd0:    shadow_read = mask_shadow[read_state][31:0];
                3'd1:    shadow_read = mask_shadow[read_state][63:32];
                3'd2:    shadow_read = value_shadow[read_state][31:0];
                3'd3:    shadow_read = value_shadow[read_state][63:32];
                3'd4:    shadow_read = {29'd0, next_state_shadow[read_state]};
                default: shadow_read = count_shadow[read_state];
            endcase
        end
    end

    // A read taken in the last cycle of a write to the same register gets the written
    // value, because the shadow only changes at the edge that takes the read.
    logic [31:0] written_value;
    logic        forward;

    always_comb begin
        if (!word[6]) begin
            case (word[2:0])
                3'd0:    written_value = {31'd0, ahb_hwdata[0]};
                3'd1:    written_value = {16'd0, ahb_hwdata[15:0]};
                3'd3:    written_value = {24'd0, ahb_hwdata[7:0]};
                default: written_value = ahb_hwdata;
            endcase
        end else begin
            written_value = word[2:0] == 3'd4 ? {29'd0, ahb_hwdata[2:0]} : ahb_hwdata;
        end
    end

    assign forward = write_now && data_word == word;

    always_ff @(posedge fabric_clk) begin
        if (capture_shadow) begin
            ahb_hrdata <= forward ? written_value : shadow_read;
        end else if (capture_core) begin
            ahb_hrdata <= read_word;
        end
    end

endmodule
