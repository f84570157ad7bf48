// Window bank memory of derivative F: 512 words of 64 bits on two 256-word macros.

module exseq_sram_512x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire        read,
    input  wire [8:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    wire        upper = address[8];
    wire [63:0] lower_data;
    wire [63:0] upper_data;

    // HALF SELECT
    // The register loads with the read, at the edge that the macros sample, so the capture at the
    // next open edge takes the half that was read. Between reads each half holds its own last read
    // data, and the register holds its choice.
    reg         upper_q;

    always @(posedge clk) begin
        if (read)
            upper_q <= upper;
    end

    assign read_data = upper_q ? upper_data : lower_data;

    // MACROS
    RM_IHPSG13_1P_256x64_c2_bm_bist u_lower (
        .A_CLK       (clk),
        .A_MEN       (enable & ~upper),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address[7:0]),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (lower_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    RM_IHPSG13_1P_256x64_c2_bm_bist u_upper (
        .A_CLK       (clk),
        .A_MEN       (enable & upper),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address[7:0]),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (upper_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
