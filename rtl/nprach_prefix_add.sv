// Kogge-Stone adder for (a + b + carry_in) mod 2^WIDTH. The bit terms go
// through $clog2(WIDTH) prefix levels, and the carry into each bit is the group
// generate of every bit below it, with the carry-in folded into bit 0. The
// generate and propagate terms of every level are kept nets, because ABC's area
// recovery otherwise folds the tree back into a ripple chain about twice as deep.
module nprach_prefix_add #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  (* keep *) logic [LEVELS:0][WIDTH-1:0] group_generate;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] group_propagate;

  // Bit terms
  assign group_propagate[0] = a ^ b;
  assign group_generate[0]  = (a & b) | WIDTH'(group_propagate[0][0] & carry_in);

  // Prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
      if (i >= (1 << level)) begin : gen_merge
        assign group_generate[level+1][i] = group_generate[level][i]
            | (group_propagate[level][i] & group_generate[level][i - (1 << level)]);
        assign group_propagate[level+1][i] = group_propagate[level][i]
            & group_propagate[level][i - (1 << level)];
      end else begin : gen_pass
        assign group_generate[level+1][i]  = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign sum = group_propagate[0] ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
