// Raster writer that queues pattern beats and writes them into released slots.

module exseq_raster_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        running,

    // raster input
    input  wire        ras_valid,
    output reg         ras_ready,
    input  wire [63:0] ras_data,
    input  wire        ras_last,

    // slot accounting
    input  wire [11:0] release_limit,   // last row that may be written, min R[b] + 775
    output wire [11:0] written_row,     // every row below this one is in the window

    // bad flag lookups for the word in the issue register
    input  wire [9:0]  lookup_slot_a,
    input  wire [9:0]  lookup_slot_b,
    output reg         bad_a,
    output reg         bad_b,

    // window writes
    input  wire [7:0]  read_banks,
    output wire        write_valid,
    output wire [2:0]  write_bank,
    output wire [8:0]  write_address,
    output wire [63:0] write_data,
    output wire        slot_request,

    output reg         count_dropped_row
);

    // INPUT REGISTER
    reg         input_valid;
    reg  [63:0] input_data;
    reg         input_last;
    reg  [2:0]  input_beat;         // beat of the row, held at 5 beyond the fifth

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= ras_valid & ras_ready;
        end
    end

    always @(posedge clk) begin
        input_data <= ras_data;
        input_last <= ras_last;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_beat <= 3'd0;
        end else if (input_valid) begin
            if (input_last) begin
                input_beat <= 3'd0;
            end else if (input_beat != 3'd5) begin
                input_beat <= input_beat + 3'd1;
            end
        end
    end

    // Beats after the fifth are dropped, but the last one still ends the row.
    wire        push = input_valid & ((input_beat != 3'd5) | input_last);
    wire [63:0] push_data = (input_beat == 3'd4) ? {32'd0, input_data[31:0]} : input_data;

    // WRITE QUEUE
    // Every push shifts the whole queue, so its registers share one gate
    // and need no write select. The oldest beat sits at count - 1.
    reg  [64:0] entry [0:7];
    reg  [3:0]  count;

    wire        queue_clk;

    exseq_clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (push),
        .scan_en   (scan_en),
        .gated_clk (queue_clk)
    );

    integer position;

    always @(posedge queue_clk) begin
        entry[0] <= {input_last, push_data};
        for (position = 1; position < 8; position = position + 1) begin
            entry[position] <= entry[position - 1];
        end
    end

    wire [2:0]  head_index = count[2:0] - 3'd1;
    wire [64:0] head       = entry[head_index];
    wire        head_valid = (count != 4'd0);
    wire        head_last  = head[64];

    // HEAD POSITION
    reg  [2:0]  head_beat;
    reg  [11:0] head_row;
    reg  [9:0]  head_slot;
    reg  [8:0]  head_base;          // 5 (slot >> 3), the slot's first address

    wire [2:0]  lane_skew  = head_slot[2:0] + {head_slot[1:0], 1'b0};
    wire        head_write = (head_beat != 3'd5);

    assign write_bank    = head_beat + lane_skew;
    assign write_address = head_base + {6'd0, head_beat};
    assign write_data    = head[63:0];

    // RELEASE CHECK
    // The flag lags the head row by one cycle, so a new row waits one cycle
    // before its first beat may go.
    reg         released;
    reg         row_advanced;

    wire        head_released = ((release_limit - head_row) < 12'd2048);

    wire        eligible = (head_beat != 3'd0) | (released & ~row_advanced);

    // WRITE ARBITRATION
    wire        conflict = read_banks[write_bank];
    wire        blocked  = head_valid & head_write & eligible & conflict;

    assign write_valid = head_valid & head_write & eligible & ~conflict;

    wire        pop     = write_valid | (head_valid & ~head_write);
    wire        row_end = pop & head_last;
    wire        row_bad = (head_beat != 3'd4);

    reg  [3:0]  wait_count;

    assign slot_request = wait_count[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= 4'd0;
        end else if (pop) begin
            wait_count <= 4'd0;
        end else if (blocked & ~wait_count[3]) begin
            wait_count <= wait_count + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
        end else begin
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_beat    <= 3'd0;
            head_row     <= 12'd0;
            head_slot    <= 10'd0;
            head_base    <= 9'd0;
            released     <= 1'b0;
            row_advanced <= 1'b0;
        end else begin
            released     <= head_released;
            row_advanced <= row_end;
            if (row_end) begin
                head_beat <= 3'd0;
                head_row  <= head_row + 12'd1;
                if (head_slot == 10'd775) begin
                    head_slot <= 10'd0;
                    head_base <= 9'd0;
                end else begin
                    head_slot <= head_slot + 10'd1;
                    if (head_slot[2:0] == 3'd7) begin
                        head_base <= head_base + 9'd5;
                    end
                end
            end else if (pop) begin
                head_beat <= head_beat + 3'd1;
            end
        end
    end

    assign written_row = head_row;

    // READY
    // Room is kept for the beat in the input register and the one that may
    // be taken before this register falls.
    wire [3:0]  committed = count + {3'd0, input_valid} + {3'd0, ras_valid & ras_ready};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ras_ready <= 1'b0;
        end else begin
            ras_ready <= running & (committed <= 4'd7);
        end
    end

    // BAD FLAGS
    // One gate for each group of 64 slots, the last group holding 8. The
    // groups are this large to keep the count of ruled gate nets down.
    wire [775:0] bad_flags;

    genvar group;
    generate
        for (group = 0; group < 13; group = group + 1) begin : gen_bad_flag_gate
            localparam [3:0] INDEX = group;
            localparam       SLOTS = (group == 12) ? 8 : 64;

            reg  [SLOTS-1:0] flags;
            wire             flag_write = row_end & (head_slot[9:6] == INDEX);
            wire             flag_clk;

            exseq_clock_gate u_bad_flag_gate (
                .clk       (clk),
                .enable    (flag_write),
                .scan_en   (scan_en),
                .gated_clk (flag_clk)
            );

            integer slot;

            always @(posedge flag_clk or negedge rst_n) begin
                if (!rst_n) begin
                    flags <= {SLOTS{1'b0}};
                end else if (flag_write) begin
                    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                        if (head_slot[5:0] == slot[5:0]) begin
                            flags[slot] <= row_bad;
                        end
                    end
                end
            end

            assign bad_flags[64*group +: SLOTS] = flags;
        end
    endgenerate

    // Slots past the last row read as good, so that no lookup leaves the flags.
    wire        slot_a_valid = (lookup_slot_a <= 10'd775);
    wire        slot_b_valid = (lookup_slot_b <= 10'd775);
    wire [9:0]  slot_a       = slot_a_valid ? lookup_slot_a : 10'd0;
    wire [9:0]  slot_b       = slot_b_valid ? lookup_slot_b : 10'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_a             <= 1'b0;
            bad_b             <= 1'b0;
            count_dropped_row <= 1'b0;
        end else begin
            bad_a             <= slot_a_valid & bad_flags[slot_a];
            bad_b             <= slot_b_valid & bad_flags[slot_b];
            count_dropped_row <= row_end & row_bad;
        end
    end

endmodule
