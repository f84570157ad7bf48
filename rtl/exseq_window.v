// Window buffer of eight skewed banks holding 776 substrate rows.

module exseq_window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // mirror word reads
    input  wire [7:0]   read_enables,
    input  wire [6:0]   read_group_a,    // slot >> 3 of rows A and A + 1
    input  wire [6:0]   read_group_b,
    input  wire [1:0]   read_word,
    input  wire [2:0]   read_first_bank,

    // raster writes
    input  wire         write_valid,
    input  wire [2:0]   write_bank,
    input  wire [8:0]   write_address,
    input  wire [63:0]  write_data,

    output wire [511:0] bank_data
);

    // READ ADDRESSES
    // Word w of slot s sits at 5 (s >> 3) + w, so a mirror word's addresses
    // are two neighbours in row A and two in row A + 1. Only the banks in
    // read_enables read theirs.
    wire [8:0] base_a = {read_group_a, 2'b00} + {2'b00, read_group_a};
    wire [8:0] base_b = {read_group_b, 2'b00} + {2'b00, read_group_b};

    wire [8:0] address_a_low  = base_a + {7'd0, read_word};
    wire [8:0] address_a_high = base_a + {7'd0, read_word} + 9'd1;
    wire [8:0] address_b_low  = base_b + {7'd0, read_word};
    wire [8:0] address_b_high = base_b + {7'd0, read_word} + 9'd1;

    // BANKS
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
            localparam [2:0] INDEX = bank;

            wire [2:0] offset = INDEX - read_first_bank;
            wire       write  = write_valid & (write_bank == INDEX);
            reg  [8:0] read_address;
            wire [8:0] address;

            always @(*) begin
                case (offset)
                    3'd0:    read_address = address_a_low;
                    3'd1:    read_address = address_a_high;
                    3'd3:    read_address = address_b_low;
                    default: read_address = address_b_high;
                endcase
            end

            assign address = read_enables[bank] ? read_address : write_address;

            exseq_window_bank u_bank (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .read       (read_enables[bank]),
                .write      (write),
                .address    (address),
                .write_data (write_data),
                .read_data  (bank_data[64*bank +: 64])
            );
        end
    endgenerate

endmodule
