module bdm_magnitude #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] real_part,
  input  logic [WIDTH-1:0] imag_part,
  output logic [WIDTH-1:0] magnitude
);

  logic [WIDTH-1:0] real_size;
  logic [WIDTH-1:0] imag_size;
  logic [WIDTH-1:0] larger;
  logic [WIDTH-1:0] smaller;

  // max plus half of min; a negative part is taken as its one's complement to keep the carry chain off this path
  assign real_size = real_part ^ {WIDTH{real_part[WIDTH-1]}};
  assign imag_size = imag_part ^ {WIDTH{imag_part[WIDTH-1]}};
  assign larger = (real_size >= imag_size) ? real_size : imag_size;
  assign smaller = (real_size >= imag_size) ? imag_size : real_size;
  assign magnitude = larger + (smaller >> 1);

endmodule
