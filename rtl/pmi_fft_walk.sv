// ======================================================================
// pmi_fft_walk.sv : slot, vector and job counter of the FFT
// ======================================================================

module pmi_fft_walk (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       slot4,
  input  logic [8:0] job_last,
  output logic       active,
  output logic [1:0] offset,
  output logic [2:0] vector,
  output logic [8:0] job,
  output logic       next_active,
  output logic [1:0] next_offset,
  output logic [2:0] next_vector,
  output logic [8:0] next_job
);

  logic slot_end;
  logic vector_end;
  logic job_end;

  assign slot_end   = (offset == (slot4 ? 2'd3 : 2'd2));
  assign vector_end = slot_end & (vector == 3'd7);
  assign job_end    = vector_end & (job == job_last);

  // next state, also used to load registers that must match the walker
  // in the following cycle
  always_comb begin
    next_active = active;
    next_offset = offset;
    next_vector = vector;
    next_job    = job;
    if (start) begin
      next_active = 1'b1;
      next_offset = 2'd0;
      next_vector = 3'd0;
      next_job    = 9'd0;
    end else if (active) begin
      next_active = ~job_end;
      next_offset = slot_end ? 2'd0 : offset + 2'd1;
      if (slot_end) begin
        next_vector = vector + 3'd1;
      end
      if (vector_end) begin
        next_job = job + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      offset <= 2'd0;
      vector <= 3'd0;
      job    <= 9'd0;
    end else begin
      active <= next_active;
      offset <= next_offset;
      vector <= next_vector;
      job    <= next_job;
    end
  end

endmodule
