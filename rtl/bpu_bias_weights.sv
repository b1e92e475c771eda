// ----------------------------------------------------------------------------
// bpu_bias_weights.sv
// Bias weight tables with training step
// ----------------------------------------------------------------------------
module bpu_bias_weights
  import bpu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,

  input  logic                 read_valid,
  input  logic [BIAS_BITS-1:0] read_index,
  output logic [8*SLOTS-1:0]   read_weights,

  input  logic                 train_valid,
  input  logic [BIAS_BITS-1:0] train_index,
  input  logic [2:0]           train_slot,
  input  logic                 train_taken,

  input  logic                 init_valid,
  input  logic [ROW_BITS-1:0]  init_row
);

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  // A training reads in the F2 cycle of its empty slot, so blocks and
  // trainings never meet on the port.
  logic                 read_enable;
  logic [BIAS_BITS-1:0] read_address;
  logic                 read_high;
  logic [63:0]          low_data;
  logic [63:0]          high_data;

  assign read_enable  = read_valid | train_valid;
  assign read_address = train_valid ? train_index : read_index;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_high <= read_address[BIAS_BITS-1];
    end
  end

  assign read_weights = read_high ? high_data : low_data;

  // --------------------------------------------------------------------------
  // Training stages
  // --------------------------------------------------------------------------
  logic                 step_clk;
  logic                 write_clk;
  logic                 written_clk;

  logic                 step_valid;
  logic [BIAS_BITS-1:0] step_index;
  logic [2:0]           step_slot;
  logic                 step_taken;

  logic                 write_valid;
  logic [BIAS_BITS-1:0] write_index;
  logic [2:0]           write_slot;
  logic signed [7:0]    write_weight;

  logic                 written_valid;
  logic [BIAS_BITS-1:0] written_index;
  logic [2:0]           written_slot;
  logic signed [7:0]    written_weight;

  bpu_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (train_valid),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  bpu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  bpu_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_mode),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid    <= 1'b0;
      write_valid   <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      step_valid    <= train_valid;
      write_valid   <= step_valid;
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    step_index <= train_index;
    step_slot  <= train_slot;
    step_taken <= train_taken;
  end

  // Forwarding and step
  // The row read here misses the writes of the two trainings ahead, one in
  // the write stage and one that landed at the read edge. The newer match
  // wins.
  logic              write_match;
  logic              written_match;
  logic signed [7:0] current_weight;
  logic signed [7:0] stepped_weight;

  assign write_match   = write_valid & (write_index == step_index) & (write_slot == step_slot);
  assign written_match = written_valid & (written_index == step_index) & (written_slot == step_slot);

  always_comb begin
    if (write_match) begin
      current_weight = write_weight;
    end else if (written_match) begin
      current_weight = written_weight;
    end else begin
      current_weight = read_weights[8*step_slot +: 8];
    end
  end

  always_comb begin
    stepped_weight = current_weight;
    if (step_taken && current_weight < 8'sd127) begin
      stepped_weight = current_weight + 8'sd1;
    end
    if (!step_taken && current_weight > -8'sd127) begin
      stepped_weight = current_weight - 8'sd1;
    end
  end

  always_ff @(posedge write_clk) begin
    write_index  <= step_index;
    write_slot   <= step_slot;
    write_weight <= stepped_weight;
  end

  always_ff @(posedge written_clk) begin
    written_index  <= write_index;
    written_slot   <= write_slot;
    written_weight <= write_weight;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic [ROW_BITS-1:0] write_row;
  logic [63:0]         write_data;
  logic [63:0]         write_mask;

  always_comb begin
    if (init_valid) begin
      write_row  = init_row;
      write_data = '0;
      write_mask = '1;
    end else begin
      write_row  = write_index[ROW_BITS-1:0];
      write_data = {SLOTS{write_weight}};
      write_mask = 64'hff << (8*write_slot);
    end
  end

  bpu_ram_128x64 u_low (
    .clk          (clk),
    .read_enable  (read_enable & ~read_address[BIAS_BITS-1]),
    .read_addr    (read_address[ROW_BITS-1:0]),
    .read_data    (low_data),
    .write_enable (init_valid | (write_valid & ~write_index[BIAS_BITS-1])),
    .write_addr   (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  bpu_ram_128x64 u_high (
    .clk          (clk),
    .read_enable  (read_enable & read_address[BIAS_BITS-1]),
    .read_addr    (read_address[ROW_BITS-1:0]),
    .read_data    (high_data),
    .write_enable (init_valid | (write_valid & write_index[BIAS_BITS-1])),
    .write_addr   (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

endmodule
