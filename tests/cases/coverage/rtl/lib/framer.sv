// Fixture of the coverage report: a framer whose later states only the full stimulus reaches
module framer (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       wrapped,
  output logic [1:0] state,
  output logic [7:0] frames
);

  localparam logic [1:0] IDLE = 2'd0, HEAD = 2'd1, BODY = 2'd2, TAIL = 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      state  <= IDLE;
      frames <= '0;
    end else begin
      case (state)
        IDLE: if (start) state <= HEAD;
        HEAD: state <= BODY;
        BODY: begin
          if (wrapped) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          frames <= frames + 8'd1;
          state  <= IDLE;
        end
      endcase
    end
  end

endmodule
