// Configuration, column enable and status transfers between the ring and core clocks.
module exseq_config_sync (
    input  wire         clk_ring,
    input  wire         clk_core,
    input  wire         ring_rst_n,
    input  wire         core_rst_in_ring_n,
    input  wire         core_rst_n,
    input  wire         scan_en,
    // ring side (clk_ring)
    input  wire         commit_strobe,             // commit frame acted on at this edge
    input  wire         enable_strobe,             // ENABLE_HIGH written at this edge
    input  wire         committed_dose_clear,
    input  wire [11:0]  committed_row_tilt,
    input  wire [19:0]  committed_row_origin,
    input  wire [11:0]  committed_column_tilt,
    input  wire [21:0]  committed_column_origin,
    input  wire [11:0]  committed_exposure_count,
    input  wire [3:0]   committed_scroll,
    input  wire [15:0]  committed_target,
    input  wire [5:0]   enable_address,
    input  wire [63:0]  enable_word,
    output wire [1:0]   transfer_state,            // TRANSFER register
    output reg  [15:0]  frame_count_copy,
    output reg  [15:0]  dropped_rows_copy,
    output reg  [15:0]  blanked_words_copy,
    output reg  [15:0]  late_commits_copy,
    // core side (clk_core)
    input  wire         frame_accept,
    input  wire         count_dropped_row,
    input  wire         count_blanked_word,
    output reg          cfg_valid,
    output reg          cfg_apply,
    output reg          dose_clear,
    output reg  [11:0]  cfg_column_tilt,
    output reg  [21:0]  cfg_column_origin,
    output reg  [11:0]  cfg_exposure_count,
    output reg  [3:0]   cfg_scroll,
    output reg  [255:0] cfg_row_offset,
    output reg          enable_write_valid,
    output reg  [5:0]   enable_write_address,
    output reg  [63:0]  enable_write_word,
    input  wire         enable_write_accept
);

    // HANDSHAKE HOLDS
    // A reset of the other domain clears a side of the handshakes only at that side's own clock
    // edges, through a synchronizer, so that nothing a copy or its clock gate reads can change
    // between two edges of the receiving clock.
    wire ring_run;                                 // clk_ring: the ring side of the handshakes runs
    wire ring_held_seen;                           // clk_core
    reg  ring_held_observed;                       // the ring side was seen held since the core reset
    wire core_run;                                 // clk_core: the core side of the handshakes runs

    exseq_sync u_core_reset_seen_sync (
        .clk   (clk_ring),
        .rst_n (ring_rst_n),
        .d     (core_rst_in_ring_n),
        .q     (ring_run)
    );

    exseq_sync u_ring_held_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (!ring_run),
        .q     (ring_held_seen)
    );

    // After its own reset the core side waits until the ring side has been held and runs again,
    // so that it never takes a transfer that the ring launched before the reset.
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            ring_held_observed <= 1'b0;
        else if (ring_held_seen)
            ring_held_observed <= 1'b1;
    end

    assign core_run = ring_held_observed && !ring_held_seen;

    // HANDSHAKE BITS
    reg config_request;                            // clk_ring
    reg config_acknowledge;                        // clk_core
    reg status_request;                            // clk_core
    reg status_acknowledge;                        // clk_ring

    // RING SIDE: TRANSFER REQUESTS
    // A configuration set and a column enable word share one held payload. The set is
    // {target, DOSE_CLEAR, ROW_TILT, ROW_ORIGIN, COLUMN_TILT, COLUMN_ORIGIN,
    // EXPOSURE_COUNT, SCROLL}, and the enable word fills the low 70 bits.
    wire [98:0] committed_set = {
        committed_target,
        committed_dose_clear,
        committed_row_tilt,
        committed_row_origin,
        committed_column_tilt,
        committed_column_origin,
        committed_exposure_count,
        committed_scroll
    };
    wire [98:0] enable_entry = {29'd0, enable_address, enable_word};

    reg fresh_sent;                                // fresh set launched since the handshake left reset
    reg commit_waiting;
    reg enable_waiting;
    reg config_busy;                               // from launch until the handshake is back at rest
    reg config_answered;
    wire config_acknowledge_seen;

    // A fresh transfer carries the committed set, so it also serves a waiting commit.
    wire send_set = !fresh_sent || commit_waiting;
    wire config_launch = ring_run && !config_busy && (send_set || enable_waiting);

    always @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            fresh_sent <= 1'b0;
            commit_waiting <= 1'b0;
            enable_waiting <= 1'b0;
        end else if (!ring_run) begin
            fresh_sent <= 1'b0;
            commit_waiting <= 1'b0;
            enable_waiting <= 1'b0;
        end else begin
            if (config_launch)
                fresh_sent <= 1'b1;
            if (commit_strobe)
                commit_waiting <= 1'b1;
            else if (config_launch && send_set)
                commit_waiting <= 1'b0;
            if (enable_strobe)
                enable_waiting <= 1'b1;
            else if (config_launch && !send_set)
                enable_waiting <= 1'b0;
        end
    end

    // RING SIDE: REQUEST HANDSHAKE
    // The payload is loaded at the launch edge and the request rises one edge later.
    always @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            config_busy <= 1'b0;
            config_request <= 1'b0;
            config_answered <= 1'b0;
        end else if (!ring_run) begin
            config_busy <= 1'b0;
            config_request <= 1'b0;
            config_answered <= 1'b0;
        end else begin
            if (config_launch)
                config_busy <= 1'b1;
            else if (config_answered && !config_acknowledge_seen)
                config_busy <= 1'b0;
            if (config_busy && !config_request && !config_answered)
                config_request <= 1'b1;
            else if (config_acknowledge_seen)
                config_request <= 1'b0;
            if (config_request && config_acknowledge_seen)
                config_answered <= 1'b1;
            else if (!config_acknowledge_seen)
                config_answered <= 1'b0;
        end
    end

    // RING SIDE: HELD PAYLOAD
    reg        hold_enable;                        // the payload is a column enable word
    reg        hold_fresh;
    reg [98:0] hold_payload;
    wire       hold_clk;

    exseq_clock_gate u_hold_gate (
        .clk       (clk_ring),
        .enable    (config_launch),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            hold_enable <= 1'b0;
            hold_fresh <= 1'b0;
            hold_payload <= 99'd0;
        end else begin
            hold_enable <= !send_set;
            hold_fresh <= !fresh_sent;
            hold_payload <= send_set ? committed_set : enable_entry;
        end
    end

    assign transfer_state[0] = send_set || (config_busy && !hold_enable);
    assign transfer_state[1] = enable_waiting || (config_busy && hold_enable);

    exseq_sync u_config_acknowledge_sync (
        .clk   (clk_ring),
        .rst_n (ring_rst_n),
        .d     (config_acknowledge),
        .q     (config_acknowledge_seen)
    );

    // CORE SIDE: CAPTURE AND CHECK
    // The acknowledge rises with the capture, and the staged payload is copied on four cycles
    // later. A ring reset at or before the capture edge holds the core side by the third edge
    // after it, which clears the check and discards the capture.
    wire       config_request_seen;
    reg [2:0]  config_check;                       // core cycles since the capture
    reg        staging_enable;
    reg        staging_fresh;
    reg [98:0] staging_payload;
    wire       staging_clk;

    exseq_sync u_config_request_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (config_request),
        .q     (config_request_seen)
    );

    wire config_capture = core_run && config_request_seen && !config_acknowledge && (config_check == 3'd0);
    wire config_copy = (config_check == 3'd4) && !(staging_enable && enable_write_valid);

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_acknowledge <= 1'b0;
            config_check <= 3'd0;
        end else if (!core_run) begin
            config_acknowledge <= 1'b0;
            config_check <= 3'd0;
        end else begin
            if (config_capture)
                config_acknowledge <= 1'b1;
            else if (!config_request_seen)
                config_acknowledge <= 1'b0;
            if (config_capture)
                config_check <= 3'd1;
            else if (config_check != 3'd0 && config_check != 3'd4)
                config_check <= config_check + 3'd1;
            else if (config_copy)
                config_check <= 3'd0;
        end
    end

    exseq_clock_gate u_staging_gate (
        .clk       (clk_core),
        .enable    (config_capture),
        .scan_en   (scan_en),
        .gated_clk (staging_clk)
    );

    always @(posedge staging_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staging_enable <= 1'b0;
            staging_fresh <= 1'b0;
            staging_payload <= 99'd0;
        end else begin
            staging_enable <= hold_enable;
            staging_fresh <= hold_fresh;
            staging_payload <= hold_payload;
        end
    end

    // A fresh set is dropped once the core holds a configuration.
    wire pending_load = config_copy && !staging_enable && !(staging_fresh && cfg_valid);
    wire enable_load = config_copy && staging_enable;

    // CORE SIDE: PENDING SET
    reg [98:0]  pending_set;
    reg         pending_valid;
    reg         mask_busy;
    reg [7:0]   mask_column;
    reg [20:0]  mask_sum;                          // ROW_ORIGIN + column * ROW_TILT
    reg [255:0] pending_mask;
    wire        pending_clk;
    wire        mask_clk;

    wire [15:0] pending_target;
    wire        pending_dose_clear;
    wire [11:0] pending_row_tilt;
    wire [19:0] pending_row_origin;
    wire [11:0] pending_column_tilt;
    wire [21:0] pending_column_origin;
    wire [11:0] pending_exposure_count;
    wire [3:0]  pending_scroll;

    assign {
        pending_target,
        pending_dose_clear,
        pending_row_tilt,
        pending_row_origin,
        pending_column_tilt,
        pending_column_origin,
        pending_exposure_count,
        pending_scroll
    } = pending_set;

    wire [19:0] staging_row_origin = staging_payload[69:50];   // ROW_ORIGIN of a staged set

    exseq_clock_gate u_pending_gate (
        .clk       (clk_core),
        .enable    (pending_load),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
    );

    always @(posedge pending_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            pending_set <= 99'd0;
        else
            pending_set <= staging_payload;
    end

    // Mask bit c is bit 20 of the sum for column c. The bits enter at the top, so
    // column 0 reaches bit 0 after the 256th step.
    exseq_clock_gate u_mask_gate (
        .clk       (clk_core),
        .enable    (mask_busy),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
    );

    always @(posedge mask_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            pending_mask <= 256'd0;
        else
            pending_mask <= {mask_sum[20], pending_mask[255:1]};
    end

    wire config_apply;
    wire frame_late;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending_valid <= 1'b0;
            mask_busy <= 1'b0;
            mask_column <= 8'd0;
            mask_sum <= 21'd0;
        end else begin
            if (pending_load)
                pending_valid <= 1'b1;
            else if (config_apply || frame_late)
                pending_valid <= 1'b0;
            if (pending_load)
                mask_busy <= 1'b1;
            else if (mask_column == 8'd255)
                mask_busy <= 1'b0;
            if (pending_load)
                mask_column <= 8'd0;
            else if (mask_busy)
                mask_column <= mask_column + 8'd1;
            if (pending_load)
                mask_sum <= {1'b0, staging_row_origin};
            else if (mask_busy)
                mask_sum <= mask_sum + {9'd0, pending_row_tilt};
        end
    end

    // CORE SIDE: APPLY
    // Frame N is the count after the accepting edge. A complete set applies when N is
    // its target, waits while (target - N) mod 2^16 is below 2^15, and is dropped as
    // late otherwise. Without a configuration the core takes any set once its mask is
    // complete, because no frame starts before it has one. A commit that replaced the
    // fresh set after a core reset is therefore not held back.
    reg  [15:0] frame_count;
    reg  [15:0] dropped_rows;
    reg  [15:0] blanked_words;
    reg  [15:0] late_commits;
    wire        active_clk;

    wire [15:0] frame_number = frame_count + 16'd1;
    wire [15:0] target_distance = pending_target - frame_number;
    wire        pending_complete = pending_valid && !mask_busy;
    wire        frame_decision = frame_accept && pending_complete;
    wire        frame_apply = frame_decision && (target_distance == 16'd0);
    wire        fresh_apply = !cfg_valid && pending_complete;

    assign frame_late = frame_decision && target_distance[15];

    assign config_apply = frame_apply || fresh_apply;

    exseq_clock_gate u_active_gate (
        .clk       (clk_core),
        .enable    (config_apply),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    always @(posedge active_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_column_tilt <= 12'd0;
            cfg_column_origin <= 22'd0;
            cfg_exposure_count <= 12'd0;
            cfg_scroll <= 4'd0;
            cfg_row_offset <= 256'd0;
        end else begin
            cfg_column_tilt <= pending_column_tilt;
            cfg_column_origin <= pending_column_origin;
            cfg_exposure_count <= pending_exposure_count;
            cfg_scroll <= pending_scroll;
            cfg_row_offset <= pending_mask;
        end
    end

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_valid <= 1'b0;
            cfg_apply <= 1'b0;
            dose_clear <= 1'b0;
        end else begin
            if (config_apply)
                cfg_valid <= 1'b1;
            cfg_apply <= config_apply;
            dose_clear <= frame_apply && pending_dose_clear;
        end
    end

    // CORE SIDE: COLUMN ENABLE WORD
    wire enable_word_clk;

    exseq_clock_gate u_enable_word_gate (
        .clk       (clk_core),
        .enable    (enable_load),
        .scan_en   (scan_en),
        .gated_clk (enable_word_clk)
    );

    always @(posedge enable_word_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable_write_address <= 6'd0;
            enable_write_word <= 64'd0;
        end else begin
            enable_write_address <= staging_payload[69:64];
            enable_write_word <= staging_payload[63:0];
        end
    end

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            enable_write_valid <= 1'b0;
        else if (enable_load)
            enable_write_valid <= 1'b1;
        else if (enable_write_accept)
            enable_write_valid <= 1'b0;
    end

    // CORE SIDE: STATUS COUNTERS
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame_count <= 16'd0;
            dropped_rows <= 16'd0;
            blanked_words <= 16'd0;
            late_commits <= 16'd0;
        end else begin
            if (frame_accept)
                frame_count <= frame_number;
            if (count_dropped_row)
                dropped_rows <= dropped_rows + 16'd1;
            if (count_blanked_word)
                blanked_words <= blanked_words + 16'd1;
            if (frame_late)
                late_commits <= late_commits + 16'd1;
        end
    end

    // CORE SIDE: STATUS REQUEST HANDSHAKE
    // A new status transfer is launched as soon as the last one is back at rest.
    reg        status_busy;
    reg        status_answered;
    reg [63:0] status_hold;
    wire       status_acknowledge_seen;
    wire       status_hold_clk;

    wire status_launch = core_run && !status_busy;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_busy <= 1'b0;
            status_request <= 1'b0;
            status_answered <= 1'b0;
        end else if (!core_run) begin
            status_busy <= 1'b0;
            status_request <= 1'b0;
            status_answered <= 1'b0;
        end else begin
            if (status_launch)
                status_busy <= 1'b1;
            else if (status_answered && !status_acknowledge_seen)
                status_busy <= 1'b0;
            if (status_busy && !status_request && !status_answered)
                status_request <= 1'b1;
            else if (status_acknowledge_seen)
                status_request <= 1'b0;
            if (status_request && status_acknowledge_seen)
                status_answered <= 1'b1;
            else if (!status_acknowledge_seen)
                status_answered <= 1'b0;
        end
    end

    exseq_clock_gate u_status_hold_gate (
        .clk       (clk_core),
        .enable    (status_launch),
        .scan_en   (scan_en),
        .gated_clk (status_hold_clk)
    );

    always @(posedge status_hold_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            status_hold <= 64'd0;
        else
            status_hold <= {frame_count, dropped_rows, blanked_words, late_commits};
    end

    exseq_sync u_status_acknowledge_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_seen)
    );

    // RING SIDE: STATUS CAPTURE AND CHECK
    wire       status_request_seen;
    reg [2:0]  status_check;                       // ring cycles since the capture
    reg [63:0] status_staging;
    wire       status_staging_clk;

    exseq_sync u_status_request_sync (
        .clk   (clk_ring),
        .rst_n (ring_rst_n),
        .d     (status_request),
        .q     (status_request_seen)
    );

    wire status_capture = ring_run && status_request_seen && !status_acknowledge && (status_check == 3'd0);
    wire status_copy = (status_check == 3'd4);

    always @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_acknowledge <= 1'b0;
            status_check <= 3'd0;
        end else if (!ring_run) begin
            status_acknowledge <= 1'b0;
            status_check <= 3'd0;
        end else begin
            if (status_capture)
                status_acknowledge <= 1'b1;
            else if (!status_request_seen)
                status_acknowledge <= 1'b0;
            if (status_capture)
                status_check <= 3'd1;
            else if (status_copy)
                status_check <= 3'd0;
            else if (status_check != 3'd0)
                status_check <= status_check + 3'd1;
        end
    end

    exseq_clock_gate u_status_staging_gate (
        .clk       (clk_ring),
        .enable    (status_capture),
        .scan_en   (scan_en),
        .gated_clk (status_staging_clk)
    );

    always @(posedge status_staging_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            status_staging <= 64'd0;
        else
            status_staging <= status_hold;
    end

    // The copies are ring registers, so only a ring reset clears them. A read can return
    // their reset value, so they have no clock gate for the same reason as the committed set.
    always @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_count_copy <= 16'd0;
            dropped_rows_copy <= 16'd0;
            blanked_words_copy <= 16'd0;
            late_commits_copy <= 16'd0;
        end else if (status_copy) begin
            frame_count_copy <= status_staging[63:48];
            dropped_rows_copy <= status_staging[47:32];
            blanked_words_copy <= status_staging[31:16];
            late_commits_copy <= status_staging[15:0];
        end
    end

endmodule
