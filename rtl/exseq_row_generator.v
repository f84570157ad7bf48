// Row address generator that walks a block pass one mirror word per cycle.

module exseq_row_generator #(
    parameter PHASES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // block requests
    input  wire         fmt_req_valid,
    output reg          fmt_req_ready,
    input  wire [3:0]   fmt_req_block,
    output wire         frame_accept,

    // active configuration
    input  wire         cfg_valid,
    input  wire         cfg_apply,
    input  wire         dose_clear,
    input  wire [11:0]  cfg_column_tilt,
    input  wire [21:0]  cfg_column_origin,
    input  wire [11:0]  cfg_exposure_count,
    input  wire [3:0]   cfg_scroll,
    input  wire [255:0] cfg_row_offset,

    // unit status
    input  wire         fill_done,
    output reg          running,

    // slot accounting with the raster writer
    input  wire [11:0]  written_row,
    output reg  [11:0]  release_limit,
    input  wire         slot_request,
    input  wire         enable_write_valid,

    // credit return from the output FIFO
    input  wire         word_taken,

    // issue register, read by the window and the writer
    output reg  [7:0]   read_banks,
    output reg  [7:0]   read_enables,       // banks whose macro reads, a subset of read_banks
    output reg  [9:0]   read_slot_a,
    output reg  [9:0]   read_slot_b,
    output reg  [1:0]   read_word,
    output reg  [2:0]   read_first_bank,

    // bad flags of the issued word, one cycle later
    input  wire         bad_a,
    input  wire         bad_b,

    // column enable read, one stage ahead of the macro
    output wire         enable_read_valid,
    output wire [5:0]   enable_read_address,

    // word beside the capture registers
    output reg          word_valid,
    output reg  [2:0]   word_first_bank,
    output reg  [5:0]   word_column_offset,
    output reg  [6:0]   word_merge_start,
    output reg          word_bad_blank,
    output reg          word_dose_blank,
    output reg  [9:0]   word_row,
    output reg  [3:0]   word_block,
    output reg          word_last
);

    localparam [3:0] PHASE_COUNT  = PHASES;
    localparam       DOSE_BITS    = 12 * PHASES;
    localparam [3:0] CREDITS      = 4'd12;

    genvar block;
    genvar phase;

    // FUNCTIONS
    function [9:0] slot_plus_one;
        input [9:0] slot;
        begin
            slot_plus_one = (slot == 10'd775) ? 10'd0 : slot + 10'd1;
        end
    endfunction

    function [9:0] slot_plus_two;
        input [9:0] slot;
        begin
            slot_plus_two = (slot >= 10'd774) ? slot - 10'd774 : slot + 10'd2;
        end
    endfunction

    // The low bits of the product are the part of a phase that is dropped.
    function [3:0] phase_of;
        input [15:0] fraction;
        reg   [15:0] remainder_unused;
        begin
            {phase_of, remainder_unused} = {4'd0, fraction} * {16'd0, PHASE_COUNT};
        end
    endfunction

    // Banks b0, b0 + 1, b0 + 3 and b0 + 4 hold the word's four reads.
    function [7:0] banks_of;
        input [2:0] first;
        reg   [2:0] distance;
        integer     bank;
        begin
            for (bank = 0; bank < 8; bank = bank + 1) begin
                distance       = bank[2:0] - first;
                banks_of[bank] = (distance == 3'd0) | (distance == 3'd1) | (distance == 3'd3) | (distance == 3'd4);
            end
        end
    endfunction

    // Of the four banks of banks_of, only those that some mirror of the word
    // takes pixels from are read. The merge start comes last out of its
    // search, so offset + merge start is compared with 64 as merge start
    // against 64 - offset, which is ready earlier.
    function [7:0] enables_of;
        input [2:0] first;
        input [5:0] offset;
        input [6:0] merge_start;
        reg   [2:0] distance;
        reg   [5:0] room;               // 64 - offset, for a nonzero offset
        reg         a_high;
        reg         b_low;
        reg         b_high;
        integer     bank;
        begin
            room   = 6'd0 - offset;
            a_high = (offset != 6'd0) & (merge_start[6] | (merge_start[5:0] > room));
            b_low  = ~merge_start[6] & ((offset == 6'd0) | (merge_start[5:0] < room));
            b_high = ~merge_start[6] & (offset != 6'd0);
            for (bank = 0; bank < 8; bank = bank + 1) begin
                distance         = bank[2:0] - first;
                enables_of[bank] = (distance == 3'd0) | ((distance == 3'd1) & a_high) |
                                   ((distance == 3'd3) & b_low) | ((distance == 3'd4) & b_high);
            end
        end
    endfunction

    // Row numbers wrap at 4096 and lie well within 2048 of each other.
    function row_not_after;
        input [11:0] row_number;
        input [11:0] limit;
        begin
            row_not_after = ((limit - row_number) < 12'd2048);
        end
    endfunction

    // The row offsets of a word rise at most once, from 0 to 1, so the
    // merge is described by the first mirror that takes row A + 1.
    function [6:0] merge_start_of;
        input [63:0] offsets;
        reg   [5:0]  position;
        begin
            position[5] = ~offsets[31];
            position[4] = ~offsets[{position[5], 5'b01111}];
            position[3] = ~offsets[{position[5:4], 4'b0111}];
            position[2] = ~offsets[{position[5:3], 3'b011}];
            position[1] = ~offsets[{position[5:2], 2'b01}];
            position[0] = ~offsets[{position[5:1], 1'b0}];
            if (offsets[0] | ~offsets[63]) begin
                merge_start_of = 7'd64;
            end else begin
                merge_start_of = {1'b0, position};
            end
        end
    endfunction

    // REGISTERS
    reg         request_valid;      // context loads at the next edge
    reg  [3:0]  request_block;

    reg         pass_active;
    reg  [3:0]  pass_block;
    reg         first_pending;      // first word of the pass not yet issued
    reg         pass_started;       // first word issued, context not yet written back
    reg  [5:0]  row;
    reg  [1:0]  word;

    reg  [9:0]  row_slot;           // slot of R[b] + r
    reg  [9:0]  row_slot_next;
    reg  [9:0]  row_slot_after;
    reg  [5:0]  row_offset;         // g of the row
    reg  [3:0]  row_phase;
    reg  [9:0]  mirror_row;
    reg  [21:0] next_position;      // G of the following row
    reg         position_loaded;    // next_position holds row 0 and still takes its first step
    reg  [3:0]  next_phase;

    reg         issue;              // a word enters the issue register at the next edge
    reg  [3:0]  credits;

    reg  [11:0] end_row;            // R[b] after the active pass
    reg  [9:0]  end_slot;

    reg         issue_valid;
    reg  [3:0]  issue_block;
    reg  [9:0]  issue_row;
    reg         issue_last;
    reg  [5:0]  issue_offset;
    reg  [3:0]  issue_phase;
    reg  [6:0]  issue_merge_start;

    reg         stage2_valid;
    reg  [3:0]  stage2_block;
    reg  [9:0]  stage2_row;
    reg         stage2_last;
    reg  [1:0]  stage2_word;
    reg  [5:0]  stage2_offset;
    reg  [6:0]  stage2_merge_start;
    reg  [2:0]  stage2_first_bank;
    reg         stage2_dose_blank;

    reg         stage3_valid;
    reg  [3:0]  stage3_block;
    reg  [9:0]  stage3_row;
    reg         stage3_last;
    reg  [1:0]  stage3_word;
    reg  [5:0]  stage3_offset;
    reg  [6:0]  stage3_merge_start;
    reg  [2:0]  stage3_first_bank;
    reg         stage3_dose_blank;
    reg         stage3_bad_blank;

    // COLUMN ORIGIN TABLE
    // G of row 0 for blocks 1 to 15, refilled in 15 cycles after each
    // apply by shifting in a running sum. Block 0 takes COLUMN_ORIGIN.
    reg  [21:0] origin_table [1:15];
    wire [16*22-1:0] block_origins;
    reg  [21:0] table_sum;
    reg  [3:0]  table_count;
    reg         table_valid;

    wire [21:0] block_step = {5'd0, cfg_column_tilt, 5'd0} + {6'd0, cfg_column_tilt, 4'd0};
    wire        table_clk;

    exseq_clock_gate u_table_gate (
        .clk       (clk),
        .enable    (table_count != 4'd0),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    integer entry;

    always @(posedge table_clk) begin
        origin_table[15] <= table_sum;
        for (entry = 1; entry < 15; entry = entry + 1) begin
            origin_table[entry] <= origin_table[entry + 1];
        end
    end

    assign block_origins[21:0] = cfg_column_origin;

    generate
        for (block = 1; block < 16; block = block + 1) begin : gen_origin
            assign block_origins[22*block +: 22] = origin_table[block];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_count <= 4'd0;
            table_valid <= 1'b0;
        end else if (cfg_apply) begin
            table_count <= 4'd15;
        end else if (table_count != 4'd0) begin
            table_count <= table_count - 4'd1;
            if (table_count == 4'd1) begin
                table_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (cfg_apply) begin
            table_sum <= cfg_column_origin + block_step;
        end else begin
            table_sum <= table_sum + block_step;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= fill_done & cfg_valid & table_valid;
        end
    end

    // BLOCK CONTEXTS AND DOSE REGISTER FILE
    // Each block's first row, its slot and its dose counters are written
    // together when its pass leaves the issue register. The counters sit
    // behind one gate per block. The contexts reset to 48 b, so they stay on
    // the free-running clock.
    wire [16*12-1:0]        context_rows;
    wire [16*10-1:0]        context_slots;
    wire [16*DOSE_BITS-1:0] dose_files;
    reg  [15:0]             dose_cleared;       // counters read as 0 until the block's next write-back

    wire [DOSE_BITS-1:0]    working_next;
    reg                     row_blank;

    wire                    write_back = issue_valid & issue_last;

    generate
        for (block = 0; block < 16; block = block + 1) begin : gen_context
            localparam [3:0]  INDEX      = block;
            localparam [11:0] FIRST_ROW  = 48 * block;
            localparam [9:0]  FIRST_SLOT = 48 * block;

            reg  [11:0]          first_row;
            reg  [9:0]           first_slot;
            reg  [DOSE_BITS-1:0] dose;
            wire                 block_write = write_back & (issue_block == INDEX);
            wire                 dose_clk;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    first_row  <= FIRST_ROW;
                    first_slot <= FIRST_SLOT;
                end else if (block_write) begin
                    first_row  <= end_row;
                    first_slot <= end_slot;
                end
            end

            exseq_clock_gate u_dose_gate (
                .clk       (clk),
                .enable    (block_write),
                .scan_en   (scan_en),
                .gated_clk (dose_clk)
            );

            always @(posedge dose_clk) begin
                dose <= working_next;
            end

            assign context_rows[12*block +: 12]             = first_row;
            assign context_slots[10*block +: 10]            = first_slot;
            assign dose_files[DOSE_BITS*block +: DOSE_BITS] = dose;
        end
    endgenerate

    // A reset marks every block cleared instead of resetting the counters,
    // whose gates stay shut during reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dose_cleared <= 16'hffff;
        end else if (dose_clear) begin
            dose_cleared <= 16'hffff;
        end else if (write_back) begin
            dose_cleared[issue_block] <= 1'b0;
        end
    end

    // CONTEXT LOAD
    // A request for the block whose pass is just leaving takes the values
    // that pass is writing back.
    wire        same_block  = write_back & (issue_block == request_block);

    wire [11:0] start_row   = same_block ? end_row  : context_rows[12*request_block +: 12];
    wire [9:0]  start_slot  = same_block ? end_slot : context_slots[10*request_block +: 10];

    wire [21:0] start_position    = block_origins[22*request_block +: 22];
    wire [9:0]  start_mirror_row  = {1'b0, request_block, 5'd0} + {2'd0, request_block, 4'd0};
    wire [10:0] start_scroll_sum  = {1'b0, start_slot} + {7'd0, cfg_scroll};

    wire [DOSE_BITS-1:0] start_dose = same_block ? working_next : dose_files[DOSE_BITS*request_block +: DOSE_BITS];
    wire                 start_zero = dose_clear | (~same_block & dose_cleared[request_block]);

    // CURRENT WORD
    wire        loading      = request_valid;

    wire [3:0]  current_block = loading ? request_block : pass_block;
    wire [5:0]  current_row   = loading ? 6'd0 : row;
    wire [1:0]  current_word  = loading ? 2'd0 : word;
    wire [9:0]  current_slot0 = loading ? start_slot : row_slot;
    wire [9:0]  current_slot1 = loading ? slot_plus_one(start_slot) : row_slot_next;
    wire [9:0]  current_slot2 = loading ? slot_plus_two(start_slot) : row_slot_after;
    wire [5:0]  current_offset = loading ? start_position[21:16] : row_offset;
    wire [3:0]  current_phase  = loading ? phase_of(start_position[15:0]) : row_phase;
    wire [9:0]  current_mirror = loading ? start_mirror_row : mirror_row;
    wire        current_last   = (current_row == 6'd47) & (current_word == 2'd3);

    wire [63:0] word_offsets = cfg_row_offset[64*current_word +: 64];
    wire        word_step    = word_offsets[0];

    wire [9:0]  slot_a = word_step ? current_slot1 : current_slot0;
    wire [9:0]  slot_b = word_step ? current_slot2 : current_slot1;

    wire [2:0]  first_bank  = {1'b0, current_word} + slot_a[2:0] + {slot_a[1:0], 1'b0};
    wire [6:0]  merge_start = merge_start_of(word_offsets);

    // ISSUE REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid  <= 1'b0;
            issue_last   <= 1'b0;
            read_banks   <= 8'd0;
            read_enables <= 8'd0;
            read_word    <= 2'd0;
            issue_block  <= 4'd0;
        end else begin
            issue_valid  <= issue;
            issue_last   <= issue & current_last;
            read_banks   <= issue ? banks_of(first_bank) : 8'd0;
            read_enables <= issue ? enables_of(first_bank, current_offset, merge_start) : 8'd0;
            read_word    <= current_word;
            issue_block  <= current_block;
        end
    end

    always @(posedge clk) begin
        read_slot_a       <= slot_a;
        read_slot_b       <= slot_b;
        read_first_bank   <= first_bank;
        issue_row         <= current_mirror;
        issue_offset      <= current_offset;
        issue_phase       <= current_phase;
        issue_merge_start <= merge_start;
    end

    // PASS POSITION
    wire       row_advance = issue & (current_word == 2'd3);
    wire       pass_ends   = issue & current_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_block <= 4'd0;
            pass_active   <= 1'b0;
            pass_block    <= 4'd0;
            first_pending <= 1'b0;
            pass_started  <= 1'b0;
            row           <= 6'd0;
            word          <= 2'd0;
        end else begin
            request_valid <= fmt_req_valid & fmt_req_ready;
            if (fmt_req_valid & fmt_req_ready) begin
                request_block <= fmt_req_block;
            end
            pass_active   <= (pass_active | loading) & ~pass_ends;
            pass_block    <= current_block;
            first_pending <= (first_pending | loading) & ~issue;
            if (loading) begin
                pass_started <= issue;
            end else if (issue & first_pending) begin
                pass_started <= 1'b1;
            end else if (write_back) begin
                pass_started <= 1'b0;
            end
            if (issue) begin
                word <= current_word + 2'd1;
            end else begin
                word <= current_word;
            end
            if (row_advance) begin
                row <= current_row + 6'd1;
            end else begin
                row <= current_row;
            end
        end
    end

    // ROW STEPPING
    // The following row's G and phase are kept one row ahead, so the phase
    // multiplication stays outside the issue loop. After a context load the
    // first step of G is taken one cycle late, well before row 0 ends.
    always @(posedge clk) begin
        if (loading) begin
            row_slot       <= start_slot;
            row_slot_next  <= slot_plus_one(start_slot);
            row_slot_after <= slot_plus_two(start_slot);
            row_offset     <= start_position[21:16];
            row_phase      <= phase_of(start_position[15:0]);
            mirror_row     <= start_mirror_row;
            end_row        <= start_row + {8'd0, cfg_scroll};
            end_slot       <= (start_scroll_sum >= 11'd776) ? start_scroll_sum[9:0] - 10'd776 : start_scroll_sum[9:0];
        end else if (row_advance) begin
            row_slot       <= row_slot_next;
            row_slot_next  <= row_slot_after;
            row_slot_after <= slot_plus_one(row_slot_after);
            row_offset     <= next_position[21:16];
            row_phase      <= next_phase;
            mirror_row     <= mirror_row + 10'd1;
        end
    end

    always @(posedge clk) begin
        if (loading) begin
            next_position <= start_position;
        end else if (row_advance | position_loaded) begin
            next_position <= next_position + {10'd0, cfg_column_tilt};
        end
        next_phase <= phase_of(next_position[15:0]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_loaded <= 1'b0;
        end else begin
            position_loaded <= loading;
        end
    end

    // ISSUE DECISION
    // The decision for the next edge is registered, so fmt_req_ready can
    // rise in exactly the cycle that issues a pass's last word.
    reg  [15:0] rows_ready;

    wire        accept        = fmt_req_valid & fmt_req_ready;
    wire        active_after  = (pass_active | loading) & ~pass_ends;
    wire        first_after   = (first_pending | loading) & ~issue;
    wire [5:0]  row_after     = row_advance ? current_row + 6'd1 : current_row;
    wire [1:0]  word_after    = issue ? current_word + 2'd1 : current_word;
    wire        last_after    = (row_after == 6'd47) & (word_after == 2'd3);

    wire        rows_ok       = accept ? rows_ready[fmt_req_block] : (~first_after | rows_ready[current_block]);
    wire        credit_ok     = (credits != 4'd0) | word_taken;

    // Hold one slot for a waiting raster write or column enable word,
    // unless an empty slot is already on its way to the bank registers.
    wire        raster_hold   = slot_request & issue & issue_valid;
    wire        enable_hold   = enable_write_valid & issue & issue_valid & stage2_valid & stage3_valid;

    wire        issue_next    = (accept | active_after) & rows_ok & credit_ok & ~raster_hold & ~enable_hold;

    assign frame_accept = accept & (fmt_req_block == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue         <= 1'b0;
            credits       <= CREDITS;
            fmt_req_ready <= 1'b0;
        end else begin
            issue         <= issue_next;
            credits       <= credits + {3'd0, word_taken} - {3'd0, issue_next};
            fmt_req_ready <= running & ~accept & (~active_after | (issue_next & last_after));
        end
    end

    // ROWS WRITTEN
    // A pass may start once rows up to R[b] + 49 are written. Row numbers
    // are kept modulo 4096, which is far wider than the window.
    reg  [11:0] written_less;        // written_row - 50


    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_less <= 12'd0 - 12'd50;
        end else begin
            written_less <= written_row - 12'd50;
        end
    end

    generate
        for (block = 0; block < 16; block = block + 1) begin : gen_rows_ready
            localparam [3:0] INDEX = block;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rows_ready[block] <= 1'b0;
                end else if (pass_started & (pass_block == INDEX)) begin
                    rows_ready[block] <= row_not_after(end_row, written_less);
                end else begin
                    rows_ready[block] <= row_not_after(context_rows[12*block +: 12], written_less);
                end
            end
        end
    endgenerate

    // SLOT RELEASE
    // The minimum of R[b] is taken in two registered steps and may lag,
    // which only holds the writer back a little longer.
    reg  [11:0] minimum_quarter [0:3];
    reg  [11:0] minimum_row;

    function [11:0] row_minimum;
        input [11:0] first;
        input [11:0] second;
        begin
            row_minimum = row_not_after(first, second) ? first : second;
        end
    endfunction

    integer quarter;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
                minimum_quarter[quarter] <= 12'd0;
            end
            minimum_row   <= 12'd0;
            release_limit <= 12'd775;
        end else begin
            for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
                minimum_quarter[quarter] <= row_minimum(row_minimum(context_rows[48*quarter +: 12], context_rows[48*quarter + 12 +: 12]),
                                                        row_minimum(context_rows[48*quarter + 24 +: 12], context_rows[48*quarter + 36 +: 12]));
            end
            minimum_row   <= row_minimum(row_minimum(minimum_quarter[0], minimum_quarter[1]),
                                         row_minimum(minimum_quarter[2], minimum_quarter[3]));
            release_limit <= minimum_row + 12'd775;
        end
    end

    // DOSE WORKING SET
    // Only the active block's counters sit in the loop. The row's counter is
    // compared on word 0 and counts on word 3 unless it has reached the count.
    wire [DOSE_BITS-1:0] working;
    reg  [11:0]          selected_count;
    integer              candidate;

    always @(*) begin
        selected_count = 12'd0;
        for (candidate = 0; candidate < PHASES; candidate = candidate + 1) begin
            if (issue_phase == candidate[3:0]) begin
                selected_count = working[12*candidate +: 12];
            end
        end
    end

    wire        count_reached = (selected_count >= cfg_exposure_count);
    wire        blank_now     = (read_word == 2'd0) ? count_reached : row_blank;
    wire        dose_count    = issue_valid & (read_word == 2'd3) & ~row_blank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_blank <= 1'b0;
        end else if (issue_valid & (read_word == 2'd0)) begin
            row_blank <= count_reached;
        end
    end

    generate
        for (phase = 0; phase < PHASES; phase = phase + 1) begin : gen_working
            localparam [3:0] INDEX = phase;

            reg  [11:0] count;
            wire        step       = dose_count & (issue_phase == INDEX);
            wire [11:0] count_next = step ? count + 12'd1 : count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 12'd0;
                end else if (loading & start_zero) begin
                    count <= 12'd0;
                end else if (loading) begin
                    count <= start_dose[12*phase +: 12];
                end else begin
                    count <= count_next;
                end
            end

            assign working[12*phase +: 12]      = count;
            assign working_next[12*phase +: 12] = count_next;
        end
    endgenerate

    // WORD PIPELINE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            word_valid   <= 1'b0;
        end else begin
            stage2_valid <= issue_valid;
            stage3_valid <= stage2_valid;
            word_valid   <= stage3_valid;
        end
    end

    always @(posedge clk) begin
        stage2_block       <= issue_block;
        stage2_row         <= issue_row;
        stage2_last        <= issue_last;
        stage2_word        <= read_word;
        stage2_offset      <= issue_offset;
        stage2_merge_start <= issue_merge_start;
        stage2_first_bank  <= read_first_bank;
        stage2_dose_blank  <= blank_now;

        // Row A + 1 only counts when some mirror of the word takes it.
        stage3_block       <= stage2_block;
        stage3_row         <= stage2_row;
        stage3_last        <= stage2_last;
        stage3_word        <= stage2_word;
        stage3_offset      <= stage2_offset;
        stage3_merge_start <= stage2_merge_start;
        stage3_first_bank  <= stage2_first_bank;
        stage3_dose_blank  <= stage2_dose_blank;
        stage3_bad_blank   <= bad_a | (bad_b & ~stage2_merge_start[6]);

        word_block         <= stage3_block;
        word_row           <= stage3_row;
        word_last          <= stage3_last;
        word_column_offset <= stage3_offset;
        word_merge_start   <= stage3_merge_start;
        word_first_bank    <= stage3_first_bank;
        word_dose_blank    <= stage3_dose_blank;
        word_bad_blank     <= stage3_bad_blank;
    end

    assign enable_read_valid   = stage3_valid;
    assign enable_read_address = {stage3_block, stage3_word};

endmodule
