// Exposure sequencer slice for one quarter of the mirror array.

module exseq_slice #(
    parameter PHASES = 8
) (
    input  wire        clk_core,
    input  wire        clk_ring,
    input  wire        rst_core_n,
    input  wire        rst_ring_n,
    input  wire        ras_valid,
    output wire        ras_ready,
    input  wire [63:0] ras_data,
    input  wire        ras_last,
    input  wire        fmt_req_valid,
    output wire        fmt_req_ready,
    input  wire [3:0]  fmt_req_block,
    output wire        fmt_valid,
    input  wire        fmt_ready,
    output wire [63:0] fmt_data,
    output wire [9:0]  fmt_row,
    output wire [3:0]  fmt_block,
    output wire        fmt_last,
    input  wire        ring_data_in,
    input  wire        ring_frame_in,
    output wire        ring_data_out,
    output wire        ring_frame_out,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    // RESETS
    wire core_rst_n;
    wire ring_rst_n;
    wire core_rst_in_ring_n;

    exseq_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    exseq_reset_sync u_ring_reset_sync (
        .clk       (clk_ring),
        .rst_in_n  (rst_ring_n),
        .test_mode (test_mode),
        .rst_out_n (ring_rst_n)
    );

    exseq_reset_sync u_core_reset_ring_sync (
        .clk       (clk_ring),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_in_ring_n)
    );

    // SCAN
    // The flow stitches the chains after placement, so the outputs are tied low here.
    assign scan_out = 9'd0;

    // CONFIGURATION AND STATUS
    wire         frame_accept;
    wire         count_dropped_row;
    wire         count_blanked_word;
    wire         cfg_valid;
    wire         cfg_apply;
    wire         dose_clear;
    wire [11:0]  cfg_column_tilt;
    wire [21:0]  cfg_column_origin;
    wire [11:0]  cfg_exposure_count;
    wire [3:0]   cfg_scroll;
    wire [255:0] cfg_row_offset;
    wire         enable_write_valid;
    wire [5:0]   enable_write_address;
    wire [63:0]  enable_write_word;
    wire         enable_write_accept;

    exseq_ring u_ring (
        .clk_ring             (clk_ring),
        .clk_core             (clk_core),
        .ring_rst_n           (ring_rst_n),
        .core_rst_in_ring_n   (core_rst_in_ring_n),
        .core_rst_n           (core_rst_n),
        .scan_en              (scan_en),
        .ring_data_in         (ring_data_in),
        .ring_frame_in        (ring_frame_in),
        .ring_data_out        (ring_data_out),
        .ring_frame_out       (ring_frame_out),
        .frame_accept         (frame_accept),
        .count_dropped_row    (count_dropped_row),
        .count_blanked_word   (count_blanked_word),
        .cfg_valid            (cfg_valid),
        .cfg_apply            (cfg_apply),
        .dose_clear           (dose_clear),
        .cfg_column_tilt      (cfg_column_tilt),
        .cfg_column_origin    (cfg_column_origin),
        .cfg_exposure_count   (cfg_exposure_count),
        .cfg_scroll           (cfg_scroll),
        .cfg_row_offset       (cfg_row_offset),
        .enable_write_valid   (enable_write_valid),
        .enable_write_address (enable_write_address),
        .enable_write_word    (enable_write_word),
        .enable_write_accept  (enable_write_accept)
    );

    // RASTER WRITER
    wire         running;
    wire [11:0]  release_limit;
    wire [11:0]  written_row;
    wire [7:0]   read_banks;
    wire [7:0]   read_enables;
    wire [9:0]   read_slot_a;
    wire [9:0]   read_slot_b;
    wire [1:0]   read_word;
    wire [2:0]   read_first_bank;
    wire         bad_a;
    wire         bad_b;
    wire         write_valid;
    wire [2:0]   write_bank;
    wire [8:0]   write_address;
    wire [63:0]  write_data;
    wire         slot_request;

    exseq_raster_writer u_raster_writer (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .running           (running),
        .ras_valid         (ras_valid),
        .ras_ready         (ras_ready),
        .ras_data          (ras_data),
        .ras_last          (ras_last),
        .release_limit     (release_limit),
        .written_row       (written_row),
        .lookup_slot_a     (read_slot_a),
        .lookup_slot_b     (read_slot_b),
        .bad_a             (bad_a),
        .bad_b             (bad_b),
        .read_banks        (read_banks),
        .write_valid       (write_valid),
        .write_bank        (write_bank),
        .write_address     (write_address),
        .write_data        (write_data),
        .slot_request      (slot_request),
        .count_dropped_row (count_dropped_row)
    );

    // ROW ADDRESS GENERATOR
    wire         fill_done;
    wire         word_taken;
    wire         enable_read_valid;
    wire [5:0]   enable_read_address;
    wire         word_valid;
    wire [2:0]   word_first_bank;
    wire [5:0]   word_column_offset;
    wire [6:0]   word_merge_start;
    wire         word_bad_blank;
    wire         word_dose_blank;
    wire [9:0]   word_row;
    wire [3:0]   word_block;
    wire         word_last;

    exseq_row_generator #(
        .PHASES (PHASES)
    ) u_row_generator (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .fmt_req_valid       (fmt_req_valid),
        .fmt_req_ready       (fmt_req_ready),
        .fmt_req_block       (fmt_req_block),
        .frame_accept        (frame_accept),
        .cfg_valid           (cfg_valid),
        .cfg_apply           (cfg_apply),
        .dose_clear          (dose_clear),
        .cfg_column_tilt     (cfg_column_tilt),
        .cfg_column_origin   (cfg_column_origin),
        .cfg_exposure_count  (cfg_exposure_count),
        .cfg_scroll          (cfg_scroll),
        .cfg_row_offset      (cfg_row_offset),
        .fill_done           (fill_done),
        .running             (running),
        .written_row         (written_row),
        .release_limit       (release_limit),
        .slot_request        (slot_request),
        .enable_write_valid  (enable_write_valid),
        .word_taken          (word_taken),
        .read_banks          (read_banks),
        .read_enables        (read_enables),
        .read_slot_a         (read_slot_a),
        .read_slot_b         (read_slot_b),
        .read_word           (read_word),
        .read_first_bank     (read_first_bank),
        .bad_a               (bad_a),
        .bad_b               (bad_b),
        .enable_read_valid   (enable_read_valid),
        .enable_read_address (enable_read_address),
        .word_valid          (word_valid),
        .word_first_bank     (word_first_bank),
        .word_column_offset  (word_column_offset),
        .word_merge_start    (word_merge_start),
        .word_bad_blank      (word_bad_blank),
        .word_dose_blank     (word_dose_blank),
        .word_row            (word_row),
        .word_block          (word_block),
        .word_last           (word_last)
    );

    // WINDOW BUFFER
    wire [511:0] bank_data;

    exseq_window u_window (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .read_enables    (read_enables),
        .read_group_a    (read_slot_a[9:3]),
        .read_group_b    (read_slot_b[9:3]),
        .read_word       (read_word),
        .read_first_bank (read_first_bank),
        .write_valid     (write_valid),
        .write_bank      (write_bank),
        .write_address   (write_address),
        .write_data      (write_data),
        .bank_data       (bank_data)
    );

    // COLUMN ENABLES
    wire [63:0]  enables;

    exseq_column_enables u_column_enables (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .read_valid    (enable_read_valid),
        .read_address  (enable_read_address),
        .enables       (enables),
        .write_valid   (enable_write_valid),
        .write_address (enable_write_address),
        .write_word    (enable_write_word),
        .write_accept  (enable_write_accept),
        .fill_done     (fill_done)
    );

    // ALIGNER
    wire         out_valid;
    wire [63:0]  out_data;
    wire [9:0]   out_row;
    wire [3:0]   out_block;
    wire         out_last;

    exseq_aligner u_aligner (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .bank_data          (bank_data),
        .word_valid         (word_valid),
        .first_bank         (word_first_bank),
        .column_offset      (word_column_offset),
        .merge_start        (word_merge_start),
        .bad_blank          (word_bad_blank),
        .dose_blank         (word_dose_blank),
        .word_row           (word_row),
        .word_block         (word_block),
        .word_last          (word_last),
        .enables            (enables),
        .out_valid          (out_valid),
        .out_data           (out_data),
        .out_row            (out_row),
        .out_block          (out_block),
        .out_last           (out_last),
        .count_blanked_word (count_blanked_word)
    );

    // OUTPUT FIFO
    exseq_output_fifo u_output_fifo (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .write_valid (out_valid),
        .write_data  (out_data),
        .write_row   (out_row),
        .write_block (out_block),
        .write_last  (out_last),
        .fmt_valid   (fmt_valid),
        .fmt_ready   (fmt_ready),
        .fmt_data    (fmt_data),
        .fmt_row     (fmt_row),
        .fmt_block   (fmt_block),
        .fmt_last    (fmt_last),
        .word_taken  (word_taken)
    );

endmodule
