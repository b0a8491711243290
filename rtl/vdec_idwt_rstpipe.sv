// Reset pipeline stage of the partition: one flop that clears at once with
// the partition's reset port and releases one clk edge after it. The port
// comes from the top's synchronizer flop, so the release is already
// synchronous; the stage gives each engine's reset tree a whole period from
// a flop beside it instead of what is left after the port's budget. Scan
// mode hands the port reset straight to the flops, as the synchronizers do.
// The keep attribute stops synthesis from merging the stages into one.
module vdec_idwt_rstpipe (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  (* keep *) always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
