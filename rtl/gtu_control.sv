// Control block: AHB registers, clock crossings, counters and the trigger sequencer.
// Each domain releases its own reset through a synchronizer, and sees the other
// domain's reset as a level that passes a reset synchronizer and two more flops of its
// own clock, so both edges of that level are synchronous where it is used.

module gtu_control (
    input  logic        core_clk,
    input  logic        fabric_clk,
    input  logic        core_rst_n,
    input  logic        fabric_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    output logic        core_reset_n,

    // AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [31:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    // To the event path
    output logic        run_on,
    output logic        run_start,
    output logic [39:0] start_cycle,
    output logic [15:0] link_enable,

    // From the event path
    input  logic        bucket_valid,
    input  logic [39:0] bucket_cycle,
    input  logic [63:0] bucket_bitmap,
    input  logic [39:0] release_pointer,
    input  logic [39:0] global_watermark,
    input  logic [15:0] late_event,
    input  logic [15:0] parity_error,
    input  logic [15:0] malformed_word,

    // Trigger output
    output logic        trig_valid,
    output logic [63:0] trig_word
);

    // Own resets
    logic fabric_reset_n;

    gtu_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .reset_n_in  (core_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    gtu_reset_sync u_fabric_reset_sync (
        .clk         (fabric_clk),
        .reset_n_in  (fabric_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (fabric_reset_n)
    );

    // Fabric reset level in the core domain
    logic fabric_reset_core_n;
    logic fabric_ready;

    gtu_reset_sync u_fabric_reset_core_sync (
        .clk         (core_clk),
        .reset_n_in  (fabric_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (fabric_reset_core_n)
    );

    gtu_sync u_fabric_ready_sync (
        .clk      (core_clk),
        .data_in  (fabric_reset_core_n),
        .data_out (fabric_ready)
    );

    // Core reset level in the fabric domain
    logic core_reset_fabric_n;
    logic core_ready;

    gtu_reset_sync u_core_reset_fabric_sync (
        .clk         (fabric_clk),
        .reset_n_in  (core_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_fabric_n)
    );

    gtu_sync u_core_ready_sync (
        .clk      (fabric_clk),
        .data_in  (core_reset_fabric_n),
        .data_out (core_ready)
    );

    // AHB registers and shadow
    logic             commit_request;
    logic             read_request;
    logic [6:0]       read_index;
    logic             commit_acknowledge;
    logic             read_acknowledge;
    logic [31:0]      read_word;
    logic             shadow_run;
    logic [15:0]      shadow_link_enable;
    logic [39:0]      shadow_start_cycle;
    logic [7:0][63:0] mask_shadow;
    logic [7:0][63:0] value_shadow;
    logic [7:0][2:0]  next_state_shadow;
    logic [7:0][31:0] count_shadow;

    gtu_ahb_regs u_ahb_regs (
        .fabric_clk         (fabric_clk),
        .fabric_reset_n     (fabric_reset_n),
        .core_ready         (core_ready),
        .scan_en            (scan_en),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .ahb_hrdata         (ahb_hrdata),
        .commit_request     (commit_request),
        .read_request       (read_request),
        .read_index         (read_index),
        .commit_acknowledge (commit_acknowledge),
        .read_acknowledge   (read_acknowledge),
        .read_word          (read_word),
        .shadow_run         (shadow_run),
        .shadow_link_enable (shadow_link_enable),
        .shadow_start_cycle (shadow_start_cycle),
        .mask_shadow        (mask_shadow),
        .value_shadow       (value_shadow),
        .next_state_shadow  (next_state_shadow),
        .count_shadow       (count_shadow)
    );

    // Core side of the handshakes
    logic              load_match;
    logic              load_step;
    logic [2:0]        sequencer_state;
    logic [31:0]       running_count;
    logic [39:0]       program_cycle;
    logic [31:0]       trigger_count;
    logic [7:0][31:0]  hit_count;
    logic [15:0][31:0] late_count;
    logic [15:0][31:0] parity_count;
    logic [15:0][31:0] malformed_count;

    gtu_cdc u_cdc (
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .fabric_ready       (fabric_ready),
        .scan_en            (scan_en),
        .commit_request     (commit_request),
        .read_request       (read_request),
        .read_index         (read_index),
        .shadow_run         (shadow_run),
        .shadow_link_enable (shadow_link_enable),
        .shadow_start_cycle (shadow_start_cycle),
        .commit_acknowledge (commit_acknowledge),
        .read_acknowledge   (read_acknowledge),
        .read_word          (read_word),
        .run_on             (run_on),
        .run_start          (run_start),
        .start_cycle        (start_cycle),
        .link_enable        (link_enable),
        .load_match         (load_match),
        .load_step          (load_step),
        .release_pointer    (release_pointer),
        .global_watermark   (global_watermark),
        .sequencer_state    (sequencer_state),
        .running_count      (running_count),
        .program_cycle      (program_cycle),
        .trigger_count      (trigger_count),
        .hit_count          (hit_count),
        .late_count         (late_count),
        .parity_count       (parity_count),
        .malformed_count    (malformed_count)
    );

    // Sequencer
    gtu_sequencer u_sequencer (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .scan_en           (scan_en),
        .run_start         (run_start),
        .load_match        (load_match),
        .load_step         (load_step),
        .mask_shadow       (mask_shadow),
        .value_shadow      (value_shadow),
        .next_state_shadow (next_state_shadow),
        .count_shadow      (count_shadow),
        .start_cycle       (start_cycle),
        .bucket_valid      (bucket_valid),
        .bucket_cycle      (bucket_cycle),
        .bucket_bitmap     (bucket_bitmap),
        .trig_valid        (trig_valid),
        .trig_word         (trig_word),
        .state             (sequencer_state),
        .running_count     (running_count),
        .program_cycle     (program_cycle)
    );

    // Counters, from the registered trigger word
    gtu_counters u_counters (
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .scan_en         (scan_en),
        .run_start       (run_start),
        .late_event      (late_event),
        .parity_error    (parity_error),
        .malformed_word  (malformed_word),
        .step_valid      (trig_valid),
        .step_state      (trig_word[42:40]),
        .step_hit        (trig_word[46]),
        .step_fire       (trig_word[47]),
        .late_count      (late_count),
        .parity_count    (parity_count),
        .malformed_count (malformed_count),
        .hit_count       (hit_count),
        .trigger_count   (trigger_count)
    );

endmodule
