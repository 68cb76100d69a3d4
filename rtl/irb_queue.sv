// Queue with a fixed head register
module irb_queue #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [2:0]       count
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [2:0]       slot;

  // occupancy
  always_ff @(posedge clk) begin
    if (clear)
      count <= 3'd0;
    else
      count <= count + 3'(push) - 3'(pop);
  end

  // shift on pop, push into the first free entry behind the head
  assign slot = count - 3'(pop);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && slot == 3'(i))
        entry[i] <= push_data;
      else if (pop && i < DEPTH - 1)
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
    end
  end

  assign head = entry[0];

  // queue bounds
  assert property (@(posedge clk) disable iff (clear) !push || (count - 3'(pop)) < 3'(DEPTH));
  assert property (@(posedge clk) disable iff (clear) !pop || count != 3'd0);

endmodule
