// ============================================================================
// mmtp_axi_slave.sv : AXI4-Lite slave and control side of the bus
// ============================================================================

module mmtp_axi_slave (
  input  logic        ctrl_clk,
  input  logic        ctrl_reset_n,
  input  logic        core_reset_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Request to the core domain
  output logic        req_valid,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic        core_up_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        strobe_ok_q;
  logic        read_grant_q;
  logic        req_q;
  logic        write_q;
  logic [13:0] addr_q;
  logic [31:0] wdata_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;

  // --------------------------------------------------------------------------
  // Port gating
  // --------------------------------------------------------------------------
  // The core reset reaches READY through a ctrl register, one ctrl cycle after
  // its port sample, because READY must settle before the core edge that lies
  // between two ctrl edges. The logic behind the port takes the core reset
  // only after READY has fallen and every accepted transfer has been
  // acknowledged (mmtp_control), so the slave finishes a request on its
  // acknowledge alone.
  logic port_open;
  logic idle;

  always_ff @(posedge ctrl_clk) begin
    core_up_q <= core_reset_n;
  end

  assign port_open = ctrl_reset_n & core_up_q;
  assign idle      = ~req_q & ~bvalid_q & ~rvalid_q & ~read_grant_q;

  assign s_axi_awready = port_open & idle & ~aw_held_q;
  assign s_axi_wready  = port_open & idle & ~w_held_q;
  assign s_axi_arready = port_open & read_grant_q;
  assign s_axi_bvalid  = ctrl_reset_n & bvalid_q;
  assign s_axi_rvalid  = ctrl_reset_n & rvalid_q;
  assign s_axi_bresp   = resp_q;
  assign s_axi_rresp   = resp_q;
  assign s_axi_rdata   = rdata_q;

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic write_complete;
  logic strobe_ok;
  logic write_start;
  logic finish;
  logic read_wanted;
  logic write_respond;
  logic read_respond;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire  = s_axi_wvalid & s_axi_wready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;

  assign write_complete = (aw_held_q | aw_fire) & (w_held_q | w_fire);
  assign strobe_ok      = w_held_q ? strobe_ok_q : (s_axi_wstrb == 4'hF);
  assign write_start    = write_complete & strobe_ok;
  assign finish         = req_q & ack;

  // A read is granted a cycle ahead of ARREADY, and only while no write is
  // waiting, so a write that arrives with it is always served first.
  assign read_wanted = idle & ~aw_held_q & ~w_held_q & s_axi_arvalid & ~s_axi_awvalid & ~s_axi_wvalid;

  assign write_respond = (write_complete & ~strobe_ok) | (finish & write_q);
  assign read_respond  = finish & ~write_q;

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_reset_n) begin
      aw_held_q    <= 1'b0;
      w_held_q     <= 1'b0;
      read_grant_q <= 1'b0;
      req_q        <= 1'b0;
      bvalid_q     <= 1'b0;
      rvalid_q     <= 1'b0;
    end else begin
      aw_held_q    <= (aw_held_q | aw_fire) & ~write_complete;
      w_held_q     <= (w_held_q | w_fire) & ~write_complete;
      read_grant_q <= read_grant_q ? ~ar_fire : read_wanted;
      req_q        <= req_q ? ~finish : (write_start | ar_fire);
      bvalid_q     <= bvalid_q ? ~s_axi_bready : write_respond;
      rvalid_q     <= rvalid_q ? ~s_axi_rready : read_respond;
    end
  end

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------
  always_ff @(posedge ctrl_clk) begin
    if (aw_fire) begin
      addr_q <= s_axi_awaddr[15:2];
    end else if (ar_fire) begin
      addr_q <= s_axi_araddr[15:2];
    end
    if (w_fire) begin
      wdata_q     <= s_axi_wdata;
      strobe_ok_q <= s_axi_wstrb == 4'hF;
    end
    if (write_complete || ar_fire) begin
      write_q <= write_complete;
    end
  end

  assign req_valid = req_q;
  assign req_write = write_q;
  assign req_addr  = addr_q;
  assign req_wdata = wdata_q;

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------
  // Cleared by the control reset so that the port shows no unknown value.
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_reset_n) begin
      resp_q  <= RESP_OKAY;
      rdata_q <= '0;
    end else begin
      if (write_respond || read_respond) begin
        if (!req_q) begin
          resp_q <= RESP_SLVERR;
        end else if (ack_error) begin
          resp_q <= RESP_DECERR;
        end else begin
          resp_q <= RESP_OKAY;
        end
      end
      if (read_respond) begin
        rdata_q <= ack_rdata;
      end
    end
  end

endmodule
