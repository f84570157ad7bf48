// Column enable bank, filled with ones after reset and written from the ring.

module exseq_column_enables (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // reads beside the window
    input  wire        read_valid,
    input  wire [5:0]  read_address,
    output wire [63:0] enables,

    // ring writes
    input  wire        write_valid,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_word,
    output wire        write_accept,

    output wire        fill_done
);

    // RESET FILL
    reg  [6:0] fill_count;

    wire       filling = ~fill_count[6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= 7'd0;
        end else if (filling & ~read_valid) begin
            fill_count <= fill_count + 7'd1;
        end
    end

    assign fill_done = fill_count[6];

    // ACCESS SELECT
    // Reads go first. A ring word waits for a cycle without a read, which
    // the generator makes by holding one issue slot.
    assign write_accept = write_valid & fill_done & ~read_valid;

    wire        write = (filling & ~read_valid) | write_accept;

    wire [5:0]  address = read_valid ? read_address : (filling ? fill_count[5:0] : write_address);
    wire [63:0] data    = filling ? {64{1'b1}} : write_word;

    // ACCESS REGISTERS
    reg         enable_q;
    reg         write_q;
    reg         read_q;
    reg         capture_q;
    reg  [5:0]  address_q;
    reg  [63:0] data_q;
    reg  [63:0] capture_data;

    wire [63:0] macro_data;
    wire        gated_clk;

    wire        gate_enable = read_valid | write | enable_q | capture_q;

    exseq_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q  <= 1'b0;
            write_q   <= 1'b0;
            read_q    <= 1'b0;
            capture_q <= 1'b0;
        end else begin
            enable_q  <= read_valid | write;
            write_q   <= write;
            read_q    <= read_valid;
            capture_q <= read_q;
        end
    end

    always @(posedge gated_clk) begin
        address_q    <= address;
        data_q       <= data;
        capture_data <= macro_data;
    end

    assign enables = capture_data;

    // MACRO
    exseq_sram_64x64 u_sram (
        .clk        (clk),
        .enable     (enable_q),
        .write      (write_q),
        .read       (read_q),
        .address    (address_q),
        .write_data (data_q),
        .read_data  (macro_data)
    );

endmodule
