// Aligner that selects, shifts, merges and masks the words of one mirror word.

module exseq_aligner (
    input  wire         clk,
    input  wire         rst_n,

    // capture registers of the eight banks
    input  wire [511:0] bank_data,

    // word beside the capture registers
    input  wire         word_valid,
    input  wire [2:0]   first_bank,
    input  wire [5:0]   column_offset,
    input  wire [6:0]   merge_start,     // first mirror taking row A + 1, 64 for none
    input  wire         bad_blank,
    input  wire         dose_blank,
    input  wire [9:0]   word_row,
    input  wire [3:0]   word_block,
    input  wire         word_last,

    // column enables, read beside the funnel stage
    input  wire [63:0]  enables,

    // to the output FIFO
    output wire         out_valid,
    output wire [63:0]  out_data,
    output wire [9:0]   out_row,
    output wire [3:0]   out_block,
    output wire         out_last,

    output reg          count_blanked_word
);

    // BANK SELECT
    wire [2:0]  bank_a_high = first_bank + 3'd1;
    wire [2:0]  bank_b_low  = first_bank + 3'd3;
    wire [2:0]  bank_b_high = first_bank + 3'd4;

    reg         select_valid;
    reg  [63:0] row_a_low;
    reg  [62:0] row_a_high;         // the top pixel of the second word is never reached
    reg  [63:0] row_b_low;
    reg  [62:0] row_b_high;
    reg  [5:0]  select_offset;
    reg  [6:0]  select_merge_start;
    reg         select_bad;
    reg         select_dose;
    reg  [9:0]  select_row;
    reg  [3:0]  select_block;
    reg         select_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= word_valid;
        end
    end

    always @(posedge clk) begin
        row_a_low          <= bank_data[64*first_bank +: 64];
        row_a_high         <= bank_data[64*bank_a_high +: 63];
        row_b_low          <= bank_data[64*bank_b_low +: 64];
        row_b_high         <= bank_data[64*bank_b_high +: 63];
        select_offset      <= column_offset;
        select_merge_start <= merge_start;
        select_bad         <= bad_blank;
        select_dose        <= dose_blank;
        select_row         <= word_row;
        select_block       <= word_block;
        select_last        <= word_last;
    end

    // FUNNEL SHIFTS
    wire [126:0] span_a = {row_a_high, row_a_low};
    wire [126:0] span_b = {row_b_high, row_b_low};

    reg         shift_valid;
    reg  [63:0] shifted_a;
    reg  [63:0] shifted_b;
    reg  [6:0]  shift_merge_start;
    reg         shift_bad;
    reg         shift_dose;
    reg  [9:0]  shift_row;
    reg  [3:0]  shift_block;
    reg         shift_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_valid <= 1'b0;
        end else begin
            shift_valid <= select_valid;
        end
    end

    always @(posedge clk) begin
        shifted_a         <= span_a[{1'b0, select_offset} +: 64];
        shifted_b         <= span_b[{1'b0, select_offset} +: 64];
        shift_merge_start <= select_merge_start;
        shift_bad         <= select_bad;
        shift_dose        <= select_dose;
        shift_row         <= select_row;
        shift_block       <= select_block;
        shift_last        <= select_last;
    end

    // ROW MERGE AND BLANKING
    wire [63:0] merge_mask = {64{1'b1}} << shift_merge_start;
    wire [63:0] merged     = (shifted_a & ~merge_mask) | (shifted_b & merge_mask);
    wire        blank      = shift_bad | shift_dose;

    assign out_valid = shift_valid;
    assign out_data  = blank ? 64'd0 : (merged & enables);
    assign out_row   = shift_row;
    assign out_block = shift_block;
    assign out_last  = shift_last;

    // STATUS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_blanked_word <= 1'b0;
        end else begin
            count_blanked_word <= shift_valid & shift_bad;
        end
    end

endmodule
