// Output FIFO of mirror words with registered formatter outputs.

module exseq_output_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        write_valid,
    input  wire [63:0] write_data,
    input  wire [9:0]  write_row,
    input  wire [3:0]  write_block,
    input  wire        write_last,

    output reg         fmt_valid,
    input  wire        fmt_ready,
    output reg  [63:0] fmt_data,
    output reg  [9:0]  fmt_row,
    output reg  [3:0]  fmt_block,
    output reg         fmt_last,

    output reg         word_taken      // registered copy of the handshake, for the credits
);

    // Eleven stored entries and the output register make twelve, which
    // the generator's credits cover.
    localparam DEPTH = 11;

    // STORAGE
    wire [78:0]         entries [0:DEPTH-1];
    reg  [3:0]          write_pointer;
    reg  [3:0]          read_pointer;
    reg  [3:0]          count;

    wire                empty = (count == 4'd0);
    wire                load  = ~empty & (~fmt_valid | fmt_ready);

    // The pointers never pass the last entry, but the index is held in range
    // so that the states beyond it read a defined entry.
    wire [3:0]          read_index = (read_pointer < DEPTH) ? read_pointer : 4'd0;
    wire [78:0]         head       = entries[read_index];

    genvar position;
    generate
        for (position = 0; position < DEPTH; position = position + 1) begin : gen_entry_gate
            localparam [3:0] INDEX = position;

            reg  [78:0] entry;
            wire        entry_write = write_valid & (write_pointer == INDEX);
            wire        entry_clk;

            exseq_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (entry_write),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (entry_write) begin
                    entry <= {write_last, write_block, write_row, write_data};
                end
            end

            assign entries[position] = entry;
        end
    endgenerate

    // POINTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 4'd0;
        end else begin
            if (write_valid) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
            end
            if (load) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
            end
            count <= count + {3'd0, write_valid} - {3'd0, load};
        end
    end

    // OUTPUT REGISTER
    // The register pops and reloads on the live handshake, so a word offered
    // as fmt_ready falls is neither lost nor repeated.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fmt_valid  <= 1'b0;
            word_taken <= 1'b0;
        end else begin
            if (~fmt_valid | fmt_ready) begin
                fmt_valid <= ~empty;
            end
            word_taken <= fmt_valid & fmt_ready;
        end
    end

    wire        output_clk;

    exseq_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            fmt_data  <= 64'd0;
            fmt_row   <= 10'd0;
            fmt_block <= 4'd0;
            fmt_last  <= 1'b0;
        end else if (load) begin
            fmt_data  <= head[63:0];
            fmt_row   <= head[73:64];
            fmt_block <= head[77:74];
            fmt_last  <= head[78];
        end
    end

endmodule
