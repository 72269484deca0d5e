// Bank answer output register

module arc_answer_format
  import arc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         pending,
  input  logic         pending_replay,
  input  logic [1:0]   pending_kind,
  input  logic [6:0]   pending_source,
  input  logic [23:0]  pending_psn,
  input  logic [11:0]  pending_context,
  input  logic [5:0]   pending_status,
  input  logic [63:0]  pending_result,

  output logic         answer_valid,
  output logic         answer_replay,
  output logic [100:0] answer_data
);

  logic [100:0] formatted;
  logic         data_clk;

  // Lay out a replay like an insert, a verdict with its kind and context
  assign formatted[BANK_INSERT_PSN_LSB-1:0] = pending_source;
  assign formatted[BANK_INSERT_STATUS_LSB-1:BANK_INSERT_PSN_LSB] = pending_psn;
  assign formatted[100:BANK_INSERT_STATUS_LSB] = pending_replay ? {pending_result, pending_status} : {56'd0, pending_context, pending_kind};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_replay <= 1'b0;
    end else begin
      answer_valid <= pending;
      answer_replay <= pending && pending_replay;
    end
  end

  arc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (!rst_n || pending),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    answer_data <= formatted;
  end

endmodule
