// Reset synchronizer

module aed_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic retimed_reset_n,
  output logic synchronized_reset_n
);

  logic [1:0] capture;
  logic [1:0] retime;

  // assert asynchronously, release on clk
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 2'b00;
    end else begin
      capture <= {capture[0], 1'b1};
    end
  end

  // time the assertion as well as the release
  always_ff @(posedge clk) begin
    retime <= {retime[0], capture[1]};
  end

  // give the first plain stage too, for copies of the last one
  assign retimed_reset_n = retime[0];
  assign synchronized_reset_n = retime[1];

endmodule
