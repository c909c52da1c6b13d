// SPI mode 0 target sampled by clk_core: command byte, then 32 data bits.
module spi_target (
    input  logic        clk,
    input  logic        rst_n,

    // pins, asynchronous
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,                           // registered

    // csr
    output logic [6:0]  register_address,
    output logic        write_strobe,                       // one cycle, with write_data
    output logic [31:0] write_data,
    input  logic [31:0] read_data                           // registered, one cycle after register_address
);

    logic       sclk;
    logic       cs_n;
    logic       mosi;
    logic       sclk_previous;
    logic       armed;                                      // cs_n seen high since reset
    logic       selected;
    logic       sclk_rise;
    logic       sclk_fall;
    logic [5:0] bit_count;                                  // rising edges in this frame, up to 40
    logic [7:0] command;
    logic       read_frame;
    logic       command_done;
    logic       data_bit;
    logic       last_bit;
    logic       capture_address;
    logic       capture_data;
    logic [31:0] data;

    // SYNCHRONIZERS
    sync_2ff #(
        .WIDTH (3)
    ) u_pin_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in ({spi_sclk, spi_cs_n, spi_mosi}),
        .sync_out ({sclk, cs_n, mosi})
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sclk_previous <= 1'b0;
            armed <= 1'b0;
        end else begin
            sclk_previous <= sclk;
            if (cs_n) begin
                armed <= 1'b1;
            end
        end
    end

    // A frame that was already running when reset ended is ignored until cs_n rises.
    assign selected = armed && !cs_n;
    assign sclk_rise = selected && sclk && !sclk_previous;
    assign sclk_fall = selected && !sclk && sclk_previous;

    // FRAME
    assign read_frame = command[7];
    assign register_address = command[6:0];
    assign command_done = sclk_rise && (bit_count == 6'd7);
    assign data_bit = (bit_count >= 6'd8) && (bit_count < 6'd40);
    assign last_bit = sclk_rise && (bit_count == 6'd39);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count <= '0;
            command <= '0;
        end else if (!selected) begin
            bit_count <= '0;
        end else if (sclk_rise && (bit_count != 6'd40)) begin
            bit_count <= bit_count + 1'b1;
            if (bit_count < 6'd8) begin
                command <= {command[6:0], mosi};
            end
        end
    end

    // READ AND WRITE DATA
    // The csr answers one cycle after the address is complete, so the read value is taken
    // two cycles after the eighth rising edge, well before the falling edge that shows bit 31.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_address <= 1'b0;
            capture_data <= 1'b0;
            write_strobe <= 1'b0;
        end else begin
            capture_address <= command_done && command[6];
            capture_data <= capture_address;
            write_strobe <= last_bit && !read_frame;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data <= '0;
        end else if (capture_data) begin
            data <= read_data;
        end else if (sclk_rise && data_bit && !read_frame) begin
            data <= {data[30:0], mosi};
        end else if (sclk_fall && data_bit && read_frame) begin
            data <= {data[30:0], 1'b0};
        end
    end

    assign write_data = data;

    // MISO
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_miso <= 1'b0;
        end else if (!selected) begin
            spi_miso <= 1'b0;
        end else if (sclk_fall) begin
            spi_miso <= data_bit && read_frame && data[31];
        end
    end

endmodule
