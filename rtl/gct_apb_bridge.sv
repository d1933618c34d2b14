// Gemlik-CT APB bridge
//
// The bridge runs on pclk and holds one access at a time for the core, which
// picks it up over a four-phase request and acknowledge handshake. Address and
// write data are loaded as the request rises and the read data as the
// synchronized acknowledge arrives, so each is stable while the other side
// samples it. Unmapped addresses and a core that is not ready are answered
// with pslverr and zero read data after the one wait state.
module gct_apb_bridge (
  input  logic pclk,
  input  logic presetn_n_sync,
  input  logic scan_en,

  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  output logic request,
  output logic [9:0] held_address,
  output logic held_write,
  output logic [31:0] held_wdata,
  input  logic acknowledge,
  input  logic [31:0] core_rdata,
  input  logic core_ready
);

  // Word addresses of the register map
  function automatic logic mapped(input logic [9:0] address);
    case (address)
      10'h000, 10'h001, 10'h004, 10'h005, 10'h006, 10'h007, 10'h008: return 1'b1;
      10'h010, 10'h011, 10'h012: return 1'b1;
      default: return address[9:4] == 6'h02;
    endcase
  endfunction

  // Core state seen from pclk
  // Both synchronizers reset to 1, so after presetn an access waits for the
  // real acknowledge before it decides, by which time the ready flag is real too.
  logic acknowledge_sync;
  logic ready_sync;

  gct_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b11)
  ) u_core_sync (
    .clk(pclk),
    .rst_n(presetn_n_sync),
    .d({acknowledge, core_ready}),
    .q({acknowledge_sync, ready_sync})
  );

  // Access control
  // An access waits with pready low while the acknowledge of the one before
  // is still high. A request that the core has not answered when it is seen
  // not ready is dropped, and the access is then refused like a new one.
  logic access;
  logic refuse;
  logic start;
  logic finish;

  assign access = psel & penable & ~pready & ~request;
  assign refuse = access & (~ready_sync | ~mapped(paddr[11:2]));
  assign start = access & ~refuse & ~acknowledge_sync;
  assign finish = request & acknowledge_sync;

  always_ff @(posedge pclk or negedge presetn_n_sync) begin
    if (!presetn_n_sync) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      request <= start | (request & ~acknowledge_sync & ready_sync);
      pready <= refuse | finish;
      pslverr <= refuse;
    end
  end

  // Held address, write data and read data
  logic held_clock;
  logic read_clock;

  gct_clock_gate u_held_gate (
    .clk(pclk),
    .enable(start),
    .scan_en(scan_en),
    .gclk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_address <= paddr[11:2];
    held_write <= pwrite;
    held_wdata <= pwdata;
  end

  // A refused access loads 0, since prdata must be 0 with pslverr
  gct_clock_gate u_read_gate (
    .clk(pclk),
    .enable(finish | refuse),
    .scan_en(scan_en),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    prdata <= refuse ? 32'd0 : core_rdata;
  end

endmodule
