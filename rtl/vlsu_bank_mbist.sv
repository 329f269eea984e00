// March C- engine for the four macros of a bank.
// The elements are w0 up, (r0,w1) up, (r1,w0) up, (r0,w1) down, (r1,w0) down
// and r0 up, one operation a cycle on all 34 bits, macro 0 to macro 3 in turn.
// A read is compared in the cycle after its edge, while the next operation
// goes out, and done rises one cycle after the last read.
module vlsu_bank_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         select,
  input  logic         run,
  input  logic [135:0] read_data,
  output logic [3:0]   enable,
  output logic         write,
  output logic [7:0]   address,
  output logic [33:0]  write_data,
  output logic         done,
  output logic         fail
);

  logic [1:0] macro;
  logic [2:0] element;
  logic [7:0] row;
  logic       second;
  logic       finished;
  logic       failed;

  logic       compare_valid;
  logic [1:0] compare_macro;
  logic       compare_value;

  logic       two_steps;
  logic       descending;
  logic       read_now;
  logic       value_now;
  logic       last_row;
  logic       last_step;
  logic       active;
  logic [33:0] compare_word;
  logic       mismatch;

  // Operation decode
  assign active = select & ~finished;
  assign two_steps = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_row = row == 8'hFF;
  assign last_step = ~two_steps | second;

  always_comb begin
    read_now = 1'b0;
    value_now = 1'b0;
    case (element)
      3'd0: begin
        read_now = 1'b0;
        value_now = 1'b0;
      end
      3'd1, 3'd3: begin
        read_now = ~second;
        value_now = second;
      end
      3'd2, 3'd4: begin
        read_now = ~second;
        value_now = ~second;
      end
      default: begin
        read_now = 1'b1;
        value_now = 1'b0;
      end
    endcase
  end

  // Macro port
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      enable[m] = active & (macro == 2'(m));
    end
  end

  assign write = active & ~read_now;
  assign address = descending ? ~row : row;
  assign write_data = {34{value_now}};

  // Sequencing
  always_ff @(posedge clk) begin
    if (!rst_n || !select) begin
      macro <= 2'd0;
      element <= 3'd0;
      row <= 8'd0;
      second <= 1'b0;
      finished <= 1'b0;
    end else if (!finished) begin
      second <= two_steps & ~second;
      if (last_step) begin
        row <= row + 8'd1;
        if (last_row) begin
          if (element == 3'd5) begin
            element <= 3'd0;
            macro <= macro + 2'd1;
            finished <= macro == 2'd3;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end
  end

  // Read compare
  always_ff @(posedge clk) begin
    if (!rst_n || !select) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= active & read_now;
    end
  end

  always_ff @(posedge clk) begin
    compare_macro <= macro;
    compare_value <= value_now;
  end

  always_comb begin
    compare_word = read_data[34*compare_macro +: 34];
  end

  assign mismatch = compare_valid & (compare_word != {34{compare_value}});

  always_ff @(posedge clk) begin
    if (!rst_n || !select) begin
      failed <= 1'b0;
    end else if (mismatch) begin
      failed <= 1'b1;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= run & select & finished;
      fail <= run & select & finished & (failed | mismatch);
    end
  end

endmodule
