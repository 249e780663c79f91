// Two-flop synchronizer with settling jitter

module nvt_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [2:0]  stage;
  logic        late;
  int unsigned state;

  // Seed from the run's seed and the instance name
  // Each instance keeps a generator of its own, so the bench's $urandom
  // sequence and the other instances' draws do not depend on its changes.
  initial begin
    int    seed;
    string name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    name = $sformatf("%m");
    state = 32'h811C_9DC5 ^ seed;
    for (int i = 0; i < name.len(); i++)
      state = (state ^ name[i]) * 32'h0100_0193;
    if (state == 0)
      state = 1;
  end

  // Draw one bit
  function automatic bit draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  // Shift through three stages
  // A change that reaches the second stage is shown from there or, at
  // random, one edge later from the third. Once late, the output stays late
  // until the input has been steady for an edge, so that no level is lost.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= {3{RESET_VALUE}};
      late  <= 1'b0;
    end else begin
      stage <= {stage[1:0], d};
      if (stage[0] != stage[1])
        late <= late || draw();
      else
        late <= 1'b0;
    end
  end

  assign q = late ? stage[2] : stage[1];

endmodule
