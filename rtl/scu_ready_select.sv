// Two-way select on a late-arriving ready, kept as its own module through synthesis
module scu_ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             ready,
  input  logic [WIDTH-1:0] when_ready,
  input  logic [WIDTH-1:0] when_waiting,
  output logic [WIDTH-1:0] selected
);

  assign selected = ready ? when_ready : when_waiting;

endmodule
