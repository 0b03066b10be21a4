// Small designs for the synchronizer check

`default_nettype none
module synchronizers_good (
    input  wire  clk_a,
    input  wire  clk_b,
    input  wire  lock_pin,
    output logic request_seen,
    output logic lock_seen,
    output logic [1:0] state_seen
);

  logic [1:0] state = '0;
  logic       request = 1'b0;

  always_ff @(posedge clk_a) begin
    state <= state + 2'd1;
    request <= state == 2'd2;
  end

  logic [1:0] request_sync = '0;
  logic [1:0] lock_sync = '0;
  logic [1:0] state_meta = '0;
  logic [1:0] state_sync = '0;

  always_ff @(posedge clk_b) begin
    request_sync <= {request_sync[0], request};
    lock_sync <= {lock_sync[0], lock_pin};
    state_meta <= state;
    state_sync <= state_meta;
  end

  assign request_seen = request_sync[1];
  assign lock_seen = lock_sync[1];
  assign state_seen = state_sync;

endmodule

// The request is a decode of another block's state register
module decode_source (
    input  wire  clk,
    output logic request
);

  logic [1:0] state = '0;

  always_ff @(posedge clk)
    state <= state + 2'd1;

  assign request = state == 2'd2;

endmodule

module synchronizers_decode (
    input  wire  clk_a,
    input  wire  clk_b,
    input  wire  lock_pin,
    output logic request_seen,
    output logic lock_seen
);

  logic request;

  decode_source source (.clk(clk_a), .request(request));

  logic [1:0] request_sync = '0;
  logic [1:0] lock_sync = '0;

  always_ff @(posedge clk_b) begin
    request_sync <= {request_sync[0], request};
    lock_sync <= {lock_sync[0], lock_pin};
  end

  assign request_seen = request_sync[1];
  assign lock_seen = lock_sync[1];

endmodule

module synchronizers_none (
    input  wire  clk_a,
    input  wire  lock_pin,
    output logic lock_seen
);

  logic [1:0] lock_stages = '0;

  always_ff @(posedge clk_a)
    lock_stages <= {lock_stages[0], lock_pin};

  assign lock_seen = lock_stages[1];

endmodule
`default_nettype wire
