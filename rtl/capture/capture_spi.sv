// Three-wire serial port master for the ADC control registers
module capture_spi #(
  parameter int CLOCK_DIVIDE = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic [12:0] address,
  input  logic [7:0]  write_data,
  output logic        busy,
  output logic        done,
  output logic [7:0]  read_data,

  output logic        csb,
  output logic        sclk,
  output logic        sdio_o,
  output logic        sdio_oe,
  input  logic        sdio_i
);

  localparam int FRAME_BITS = 24;

  logic [22:0] shift;
  logic [4:0]  bit_count;
  logic [$clog2(CLOCK_DIVIDE)-1:0] tick;
  logic        reading;

  // Data changes while SCLK is low and is sampled on its rising edge. In a
  // read the last eight bits come from the ADC.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      read_data <= '0;
      csb       <= 1'b1;
      sclk      <= 1'b0;
      sdio_o    <= 1'b0;
      sdio_oe   <= 1'b0;
      shift     <= '0;
      bit_count <= '0;
      tick      <= '0;
      reading   <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        if (start) begin
          busy      <= 1'b1;
          reading   <= read;
          shift     <= {2'b00, address, write_data};
          bit_count <= '0;
          tick      <= '0;
          csb       <= 1'b0;
          sdio_oe   <= 1'b1;
          sdio_o    <= read;
        end
      end else begin
        tick <= tick + 1'b1;
        if (int'(tick) == CLOCK_DIVIDE / 2 - 1) begin
          sclk <= 1'b1;
          if (reading && bit_count >= 5'd16)
            read_data <= {read_data[6:0], sdio_i};
        end else if (int'(tick) == CLOCK_DIVIDE - 1) begin
          tick      <= '0;
          sclk      <= 1'b0;
          bit_count <= bit_count + 1'b1;
          shift     <= {shift[21:0], 1'b0};
          sdio_o    <= shift[22];
          if (reading && bit_count >= 5'd15) sdio_oe <= 1'b0;
          if (bit_count == 5'(FRAME_BITS - 1)) begin
            busy    <= 1'b0;
            done    <= 1'b1;
            csb     <= 1'b1;
            sdio_oe <= 1'b0;
          end
        end
      end
    end
  end

endmodule
