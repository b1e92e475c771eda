// ----------------------------------------------------------------------------
// bpu_ahb_slave.sv
// AHB-Lite slave and hclk side of the crossing
// ----------------------------------------------------------------------------
module bpu_ahb_slave
  import bpu_pkg::*;
(
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      test_mode,

  input  logic                      hsel,
  input  logic [11:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic [31:0]               hrdata,

  output logic                      request,
  output logic [2:0]                hold_address,
  output logic                      hold_write,
  output logic [THRESHOLD_BITS-1:0] hold_data,
  output logic                      fabric_reset,
  input  logic                      acknowledge,
  input  logic [31:0]               read_data,
  input  logic                      core_reset
);

  localparam logic [2:0] THRESHOLD_WORD = 3'd2;
  localparam logic [2:0] LAST_WORD      = 3'd4;
  localparam logic [2:0] WORD_SIZE      = 3'b010;
  localparam logic [1:0] SETTLE_CYCLES  = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    ARM,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  state_t state_next;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  logic acknowledge_seen;
  logic core_reset_seen;

  bpu_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  bpu_sync u_core_reset_sync (
    .clk      (hclk),
    .data_in  (core_reset),
    .data_out (core_reset_seen)
  );

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  logic       address_phase;
  logic       address_valid;
  logic       transfer_error;
  logic [2:0] phase_address;
  logic       phase_write;

  assign address_phase  = (state == IDLE) & hsel & htrans[1] & hready;
  assign address_valid  = (haddr[11:5] == '0) & (haddr[4:2] <= LAST_WORD) & (haddr[1:0] == '0);
  assign transfer_error = ~address_valid
                        | (hsize != WORD_SIZE)
                        | (hwrite & (haddr[4:2] != THRESHOLD_WORD))
                        | core_reset_seen;

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      phase_address <= haddr[4:2];
      phase_write   <= hwrite;
    end
  end

  // --------------------------------------------------------------------------
  // Hold registers
  // --------------------------------------------------------------------------
  // hresetn falls at any moment, so at the edge where it falls each register
  // below that samples it may take its reset value or its next value. A mix
  // of IDLE and WAIT in the state bits reads as CAPTURE, so the hold
  // registers' clock gate is enabled by a register of its own, which is 1
  // only after an accepted address phase in IDLE. Its next value is 0 in
  // every other state, so no mix opens the gate while a request is, or may
  // be, raised. A mix in any other register lasts until the next edge, which
  // samples hresetn low and resets it.
  logic capture;
  logic hold_clk;

  bpu_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= phase_address;
    hold_write   <= phase_write;
    hold_data    <= hwdata[THRESHOLD_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------
  logic [1:0] settle_count;
  logic       settled;
  logic       complete;
  logic       read_complete;
  logic       read_valid;

  // After its own reset the slave needs the acknowledge low for three cycles
  // before it raises a request. An acknowledge for a request cut by a short
  // fabric reset can still be on its way back for that long.
  assign settled       = (settle_count == '0) & ~acknowledge_seen;
  assign complete      = (state == WAIT) & acknowledge_seen;
  assign read_complete = complete & ~hold_write;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (address_phase) begin
          if (transfer_error) begin
            state_next = ERROR;
          end else begin
            state_next = CAPTURE;
          end
        end
      end
      CAPTURE: begin
        if (core_reset_seen) begin
          state_next = ERROR;
        end else begin
          state_next = ARM;
        end
      end
      ARM: begin
        if (core_reset_seen) begin
          state_next = ERROR;
        end else if (settled) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (acknowledge_seen) begin
          state_next = IDLE;
        end else if (core_reset_seen) begin
          state_next = ERROR;
        end
      end
      ERROR: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (~hresetn) begin
      state        <= IDLE;
      capture      <= 1'b0;
      request      <= 1'b0;
      settle_count <= SETTLE_CYCLES;
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      state      <= state_next;
      capture    <= (state == IDLE) & (state_next == CAPTURE);
      request    <= (state_next == WAIT);
      hreadyout  <= (state_next == IDLE);
      hresp      <= (state_next == ERROR) | (state == ERROR);
      read_valid <= read_complete;
      if (~acknowledge_seen & (settle_count != '0)) begin
        settle_count <= settle_count - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic hrdata_clk;

  // hrdata is clocked only to load a completed read and to clear it in the
  // next cycle, so the read data hold is sampled only under the acknowledge
  bpu_clock_gate u_hrdata_gate (
    .clk         (hclk),
    .enable      (~hresetn | read_complete | read_valid),
    .test_enable (test_mode),
    .gated_clk   (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    if (hresetn & read_complete) begin
      hrdata <= read_data;
    end else begin
      hrdata <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Reset state and unused inputs
  // --------------------------------------------------------------------------
  // Fabric reset state for the clk side
  always_ff @(posedge hclk) begin
    fabric_reset <= ~hresetn;
  end

  // NONSEQ and SEQ are treated alike, and only THRESHOLD bits are writable
  logic bus_unused;

  assign bus_unused = htrans[0] ^ (^hwdata[31:THRESHOLD_BITS]);

endmodule
