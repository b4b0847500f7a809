// AXI4-Lite slave

module aed_axi_slave (
  input  logic        aclk,
  input  logic        axi_reset,
  input  logic        core_reset,
  input  logic        core_reset_copy,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        write_enable,
  input  logic        write_error,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic awake;
  logic write_ready;
  logic write_ready_shown;
  logic write_response_error;
  logic read_ready;
  logic read_ready_shown;
  logic read_enable;
  logic read_response_error;

  // show a ready only while neither reset holds
  // A ready raised at the last aclk edge before a reset takes hold is dropped at the port before the next aclk
  // edge, so that no handshake completes while the core logic or the slave is in reset. The request then waits
  // and completes after the reset.
  assign awake = !core_reset_copy && !axi_reset;
  assign write_ready_shown = write_ready && awake;
  assign read_ready_shown = read_ready && awake;

  // complete the handshakes
  assign write_enable = write_ready_shown && s_axi_awvalid && s_axi_wvalid;
  assign read_enable = read_ready_shown && s_axi_arvalid;

  // raise both write readies for one cycle once no B response is owed
  // The core reset raises no new ready and leaves the responses alone, so that owed responses still complete.
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid && !core_reset;
      if (write_enable) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (write_enable) begin
      write_response_error <= write_error;
    end
  end

  // raise the read ready for one cycle once no R response is owed
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_ready <= s_axi_arvalid && !read_ready && !s_axi_rvalid && !core_reset;
      if (read_enable) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (read_enable) begin
      s_axi_rdata <= read_data;
      read_response_error <= read_error;
    end
  end

  // drive the readies
  assign s_axi_awready = write_ready_shown;
  assign s_axi_wready = write_ready_shown;
  assign s_axi_arready = read_ready_shown;

  // answer OKAY (00) or SLVERR (10)
  assign s_axi_bresp = {write_response_error, 1'b0};
  assign s_axi_rresp = {read_response_error, 1'b0};

endmodule
