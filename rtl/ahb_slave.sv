// AHB-Lite slave on the fabric clock and the fabric half of the register crossing.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // CROSSING
  output logic        cross_req,
  output logic [15:2] cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic        cross_link,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    WAIT_ACK_LOW,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic        hreadyout_q;
  logic        hreadyout_d;
  logic        hresp_q;
  logic        hresp_d;
  logic [31:0] hrdata_q;
  logic        error_q;
  logic        req_q;
  logic        req_d;

  logic        ack;
  logic        link;
  logic        address_phase;
  logic        address_bad;
  logic        capture_address;
  logic        capture_wdata;
  logic        capture_rdata;

  // FLAG SYNCHRONIZERS
  // These keep sampling through a fab reset, so the first value seen after it is
  // a real sample of the core's flag and not a reset value.
  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cross_ack),
    .q     (ack)
  );

  sync_2ff u_link_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cross_link),
    .q     (link)
  );

  // ADDRESS PHASE DECODE
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~link;

  // TRANSFER CONTROL
  // A new request is raised only once the previous acknowledge is seen low, and an
  // access waiting on the core ends in ERROR when the link drops, so nothing is
  // carried out after a core reset.
  always_comb begin
    state_d = state_q;
    hreadyout_d = hreadyout_q;
    hresp_d = hresp_q;
    req_d = req_q;
    capture_address = 1'b0;
    capture_wdata = 1'b0;
    capture_rdata = 1'b0;
    case (state_q)
      IDLE,
      ERROR_SECOND: begin
        if (address_phase & address_bad) begin
          state_d = ERROR_FIRST;
          hreadyout_d = 1'b0;
          hresp_d = 1'b1;
        end else if (address_phase) begin
          state_d = WAIT_ACK_LOW;
          hreadyout_d = 1'b0;
          hresp_d = 1'b0;
          capture_address = 1'b1;
        end else begin
          state_d = IDLE;
          hreadyout_d = 1'b1;
          hresp_d = 1'b0;
        end
      end
      ERROR_FIRST: begin
        state_d = ERROR_SECOND;
        hreadyout_d = 1'b1;
        hresp_d = 1'b1;
      end
      WAIT_ACK_LOW: begin
        capture_wdata = 1'b1;
        if (~link) begin
          state_d = ERROR_FIRST;
          hresp_d = 1'b1;
        end else if (~ack) begin
          state_d = WAIT_ACK;
          req_d = 1'b1;
        end
      end
      WAIT_ACK: begin
        if (ack) begin
          req_d = 1'b0;
          capture_rdata = 1'b1;
          state_d = RESPOND;
        end else if (~link) begin
          req_d = 1'b0;
          state_d = ERROR_FIRST;
          hresp_d = 1'b1;
        end
      end
      RESPOND: begin
        if (error_q) begin
          state_d = ERROR_FIRST;
          hresp_d = 1'b1;
        end else begin
          state_d = IDLE;
          hreadyout_d = 1'b1;
        end
      end
      default: begin
        state_d = IDLE;
        hreadyout_d = 1'b1;
        hresp_d = 1'b0;
        req_d = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      req_q <= 1'b0;
      hrdata_q <= 32'h0000_0000;
    end else begin
      state_q <= state_d;
      hreadyout_q <= hreadyout_d;
      hresp_q <= hresp_d;
      req_q <= req_d;
      if (capture_rdata) begin
        hrdata_q <= cross_rdata;
      end
    end
  end

  // The core's read data and error are taken only on the synchronized acknowledge.
  always_ff @(posedge clk) begin
    if (capture_rdata) begin
      error_q <= cross_error;
    end
  end

  // HELD REQUEST
  // Address, direction and data change only while the request is low.
  always_ff @(posedge clk) begin
    if (capture_address) begin
      cross_addr <= ahb_haddr[15:2];
      cross_write <= ahb_hwrite;
    end
    if (capture_wdata) begin
      cross_wdata <= ahb_hwdata;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;
  assign cross_req = req_q;

endmodule
