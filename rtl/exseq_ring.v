// Register ring segment with the ring registers and the configuration sets.
module exseq_ring (
    input  wire         clk_ring,
    input  wire         clk_core,
    input  wire         ring_rst_n,
    input  wire         core_rst_in_ring_n,
    input  wire         core_rst_n,
    input  wire         scan_en,
    // ring ports (clk_ring)
    input  wire         ring_data_in,
    input  wire         ring_frame_in,
    output wire         ring_data_out,
    output wire         ring_frame_out,
    // core side (clk_core)
    input  wire         frame_accept,
    input  wire         count_dropped_row,
    input  wire         count_blanked_word,
    output wire         cfg_valid,
    output wire         cfg_apply,
    output wire         dose_clear,
    output wire [11:0]  cfg_column_tilt,
    output wire [21:0]  cfg_column_origin,
    output wire [11:0]  cfg_exposure_count,
    output wire [3:0]   cfg_scroll,
    output wire [255:0] cfg_row_offset,
    output wire         enable_write_valid,
    output wire [5:0]   enable_write_address,
    output wire [63:0]  enable_write_word,
    input  wire         enable_write_accept
);

    // SEGMENT
    // Stage 0 samples the ports and stage 50 drives them, so a bit sampled at one
    // edge leaves from the 50th edge after it.
    reg [50:0] data_stage;
    reg [50:0] frame_stage;
    reg [5:0]  run_length;                         // frame cycles in a row, held at 49

    assign ring_data_out = data_stage[50];
    assign ring_frame_out = frame_stage[50];

    // FRAME DECODE
    // A frame is decoded at the edge after its marker falls. Its header then sits in
    // stages 48 to 33 and its data field in stages 32 to 1.
    wire        frame_end = !frame_stage[0] && (run_length == 6'd48);
    wire [3:0]  frame_command = data_stage[48:45];
    wire [3:0]  frame_slice = data_stage[44:41];
    wire [7:0]  frame_address = data_stage[40:33];
    wire [31:0] frame_data = data_stage[32:1];

    reg  [3:0]  slice_id;

    wire slice_own = (frame_slice == slice_id);
    wire slice_broadcast = (frame_slice == 4'd15);
    wire write_frame = frame_end && (frame_command == 4'd1) && (slice_own || slice_broadcast);
    wire read_frame = frame_end && (frame_command == 4'd2) && slice_own && !slice_broadcast;
    wire commit_frame = frame_end && (frame_command == 4'd3) && (slice_own || slice_broadcast);
    wire enumerate_frame = frame_end && (frame_command == 4'd4);

    // REGISTERS
    reg         staged_dose_clear;
    reg  [11:0] staged_row_tilt;
    reg  [19:0] staged_row_origin;
    reg  [11:0] staged_column_tilt;
    reg  [21:0] staged_column_origin;
    reg  [11:0] staged_exposure_count;
    reg  [3:0]  staged_scroll;
    reg  [5:0]  enable_address;
    reg  [31:0] enable_low;
    reg  [31:0] enable_high;

    always @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            slice_id <= 4'd0;
            staged_dose_clear <= 1'b0;
            staged_row_tilt <= 12'd0;
            staged_row_origin <= 20'd0;
            staged_column_tilt <= 12'd0;
            staged_column_origin <= 22'd0;
            staged_exposure_count <= 12'd4095;
            staged_scroll <= 4'd8;
            enable_address <= 6'd0;
            enable_low <= 32'd0;
            enable_high <= 32'd0;
        end else begin
            if (enumerate_frame)
                slice_id <= frame_data[3:0];
            if (write_frame) begin
                case (frame_address)
                    8'h01: staged_dose_clear <= frame_data[0];
                    8'h02: staged_row_tilt <= frame_data[11:0];
                    8'h03: staged_row_origin <= frame_data[19:0];
                    8'h04: staged_column_tilt <= frame_data[11:0];
                    8'h05: staged_column_origin <= frame_data[21:0];
                    8'h06: staged_exposure_count <= frame_data[11:0];
                    8'h07: staged_scroll <= (frame_data[3:0] > 4'd8) ? 4'd8 : frame_data[3:0];
                    8'h08: enable_address <= frame_data[5:0];
                    8'h09: enable_low <= frame_data;
                    8'h0A: enable_high <= frame_data;
                    default: ;
                endcase
            end
        end
    end

    // COMMITTED SET
    reg         committed_dose_clear;
    reg  [11:0] committed_row_tilt;
    reg  [19:0] committed_row_origin;
    reg  [11:0] committed_column_tilt;
    reg  [21:0] committed_column_origin;
    reg  [11:0] committed_exposure_count;
    reg  [3:0]  committed_scroll;
    reg  [15:0] committed_target;                  // COMMIT_TARGET

    // The committed set has no clock gate. Its reset values reach the core in the first
    // fresh transfer, and a simulation that starts with the reset already low resets a
    // register only at a clock edge.
    always @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            committed_dose_clear <= 1'b0;
            committed_row_tilt <= 12'd0;
            committed_row_origin <= 20'd0;
            committed_column_tilt <= 12'd0;
            committed_column_origin <= 22'd0;
            committed_exposure_count <= 12'd4095;
            committed_scroll <= 4'd8;
            committed_target <= 16'd0;
        end else if (commit_frame) begin
            committed_dose_clear <= staged_dose_clear;
            committed_row_tilt <= staged_row_tilt;
            committed_row_origin <= staged_row_origin;
            committed_column_tilt <= staged_column_tilt;
            committed_column_origin <= staged_column_origin;
            committed_exposure_count <= staged_exposure_count;
            committed_scroll <= staged_scroll;
            committed_target <= frame_data[15:0];
        end
    end

    // TRANSFERS
    wire [1:0]  transfer_state;
    wire [15:0] frame_count_copy;
    wire [15:0] dropped_rows_copy;
    wire [15:0] blanked_words_copy;
    wire [15:0] late_commits_copy;

    wire enable_strobe = write_frame && (frame_address == 8'h0A);

    exseq_config_sync u_config_sync (
        .clk_ring                 (clk_ring),
        .clk_core                 (clk_core),
        .ring_rst_n               (ring_rst_n),
        .core_rst_in_ring_n       (core_rst_in_ring_n),
        .core_rst_n               (core_rst_n),
        .scan_en                  (scan_en),
        .commit_strobe            (commit_frame),
        .enable_strobe            (enable_strobe),
        .committed_dose_clear     (committed_dose_clear),
        .committed_row_tilt       (committed_row_tilt),
        .committed_row_origin     (committed_row_origin),
        .committed_column_tilt    (committed_column_tilt),
        .committed_column_origin  (committed_column_origin),
        .committed_exposure_count (committed_exposure_count),
        .committed_scroll         (committed_scroll),
        .committed_target         (committed_target),
        .enable_address           (enable_address),
        .enable_word              ({enable_high, enable_low}),
        .transfer_state           (transfer_state),
        .frame_count_copy         (frame_count_copy),
        .dropped_rows_copy        (dropped_rows_copy),
        .blanked_words_copy       (blanked_words_copy),
        .late_commits_copy        (late_commits_copy),
        .frame_accept             (frame_accept),
        .count_dropped_row        (count_dropped_row),
        .count_blanked_word       (count_blanked_word),
        .cfg_valid                (cfg_valid),
        .cfg_apply                (cfg_apply),
        .dose_clear               (dose_clear),
        .cfg_column_tilt          (cfg_column_tilt),
        .cfg_column_origin        (cfg_column_origin),
        .cfg_exposure_count       (cfg_exposure_count),
        .cfg_scroll               (cfg_scroll),
        .cfg_row_offset           (cfg_row_offset),
        .enable_write_valid       (enable_write_valid),
        .enable_write_address     (enable_write_address),
        .enable_write_word        (enable_write_word),
        .enable_write_accept      (enable_write_accept)
    );

    // READ DATA
    reg [31:0] read_value;

    always @(*) begin
        case (frame_address)
            8'h00: read_value = {28'd0, slice_id};
            8'h01: read_value = {31'd0, staged_dose_clear};
            8'h02: read_value = {20'd0, staged_row_tilt};
            8'h03: read_value = {12'd0, staged_row_origin};
            8'h04: read_value = {20'd0, staged_column_tilt};
            8'h05: read_value = {10'd0, staged_column_origin};
            8'h06: read_value = {20'd0, staged_exposure_count};
            8'h07: read_value = {28'd0, staged_scroll};
            8'h08: read_value = {26'd0, enable_address};
            8'h09: read_value = enable_low;
            8'h0A: read_value = enable_high;
            8'h0B: read_value = {16'd0, committed_target};
            8'h0C: read_value = {30'd0, transfer_state};
            8'h10: read_value = {16'd0, frame_count_copy};
            8'h11: read_value = {16'd0, dropped_rows_copy};
            8'h12: read_value = {16'd0, blanked_words_copy};
            8'h13: read_value = {16'd0, late_commits_copy};
            default: read_value = 32'd0;
        endcase
    end

    // SEGMENT SHIFT
    // A read or an enumerate rewrites the data field as it moves from stages 32..1 to 33..2.
    wire        reply_frame = read_frame || enumerate_frame;
    wire [31:0] reply = enumerate_frame ? frame_data + 32'd1 : read_value;

    always @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            data_stage <= 51'd0;
            frame_stage <= 51'd0;
            run_length <= 6'd0;
        end else begin
            frame_stage <= {frame_stage[49:0], ring_frame_in};
            if (reply_frame)
                data_stage <= {data_stage[49:33], reply, data_stage[0], ring_data_in};
            else
                data_stage <= {data_stage[49:0], ring_data_in};
            if (!frame_stage[0])
                run_length <= 6'd0;
            else if (run_length != 6'd49)
                run_length <= run_length + 6'd1;
        end
    end

endmodule
