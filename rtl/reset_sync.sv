// Active-low reset pin to an active-high synchronous reset of one domain
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic released;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  assign reset = !released;

endmodule
