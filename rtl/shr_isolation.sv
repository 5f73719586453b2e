// Operand isolation: the output is held at zero while the enable is low, so that the logic behind it stays
// still. It is a unit of its own because synthesis would otherwise fold the gate into the load enables behind it.

module shr_isolation #(
  parameter int WIDTH = 64
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] isolated
);

  assign isolated = data & {WIDTH{enable}};

endmodule
