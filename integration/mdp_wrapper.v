module mdp_wrapper (
  input  core_clk,
  input  core_rst_n,
  input  lkp0_valid,
  input  lkp1_valid,
  input  lkp0_pc_0,
  input  lkp0_pc_33,
  input  hist_valid_0,
  input  trn0_valid,
  input  trn1_valid,
  input  trn0_kind_0,
  input  trn1_distance_0,
  input  trn0_record_0,
  input  trn0_record_65,
  input  trn1_record_160,
  output pred0_valid,
  output pred1_valid,
  output pred0_hit,
  output pred0_distance_0,
  output pred0_record_0,
  output pred0_record_191,
  output pred0_record_63,
  output mbist_done,
  output mbist_fail_0
);

  wire block_core_rst_n;
  wire block_lkp0_valid;
  wire block_lkp1_valid;
  wire block_trn0_valid;
  wire block_trn1_valid;
  wire block_pred0_valid;
  wire block_pred1_valid;
  wire block_pred0_hit;
  wire block_mbist_done;
  wire [39:0] block_lkp0_pc;
  wire [1:0] block_hist_valid;
  wire [1:0] block_trn0_kind;
  wire [6:0] block_trn1_distance;
  wire [207:0] block_trn0_record;
  wire [207:0] block_trn1_record;
  wire [6:0] block_pred0_distance;
  wire [207:0] block_pred0_record;
  wire [13:0] block_mbist_fail;

  // west edge
  BUFx2_ASAP7_75t_R u_buffer_core_rst_n (.A(core_rst_n), .Y(block_core_rst_n));
  BUFx2_ASAP7_75t_R u_buffer_mbist_done (.A(block_mbist_done), .Y(mbist_done));
  BUFx2_ASAP7_75t_R u_buffer_mbist_fail_0 (.A(block_mbist_fail[0]), .Y(mbist_fail_0));

  // north edge
  BUFx2_ASAP7_75t_R u_buffer_lkp0_valid (.A(lkp0_valid), .Y(block_lkp0_valid));
  BUFx2_ASAP7_75t_R u_buffer_lkp1_valid (.A(lkp1_valid), .Y(block_lkp1_valid));
  BUFx2_ASAP7_75t_R u_buffer_lkp0_pc_0 (.A(lkp0_pc_0), .Y(block_lkp0_pc[0]));
  BUFx2_ASAP7_75t_R u_buffer_lkp0_pc_33 (.A(lkp0_pc_33), .Y(block_lkp0_pc[33]));
  BUFx2_ASAP7_75t_R u_buffer_hist_valid_0 (.A(hist_valid_0), .Y(block_hist_valid[0]));
  BUFx2_ASAP7_75t_R u_buffer_pred0_valid (.A(block_pred0_valid), .Y(pred0_valid));
  BUFx2_ASAP7_75t_R u_buffer_pred1_valid (.A(block_pred1_valid), .Y(pred1_valid));
  BUFx2_ASAP7_75t_R u_buffer_pred0_hit (.A(block_pred0_hit), .Y(pred0_hit));
  BUFx2_ASAP7_75t_R u_buffer_pred0_distance_0 (.A(block_pred0_distance[0]), .Y(pred0_distance_0));
  BUFx2_ASAP7_75t_R u_buffer_pred0_record_0 (.A(block_pred0_record[0]), .Y(pred0_record_0));
  BUFx2_ASAP7_75t_R u_buffer_pred0_record_191 (.A(block_pred0_record[191]), .Y(pred0_record_191));
  BUFx2_ASAP7_75t_R u_buffer_pred0_record_63 (.A(block_pred0_record[63]), .Y(pred0_record_63));

  // south edge
  BUFx2_ASAP7_75t_R u_buffer_trn0_valid (.A(trn0_valid), .Y(block_trn0_valid));
  BUFx2_ASAP7_75t_R u_buffer_trn1_valid (.A(trn1_valid), .Y(block_trn1_valid));
  BUFx2_ASAP7_75t_R u_buffer_trn0_kind_0 (.A(trn0_kind_0), .Y(block_trn0_kind[0]));
  BUFx2_ASAP7_75t_R u_buffer_trn1_distance_0 (.A(trn1_distance_0), .Y(block_trn1_distance[0]));
  BUFx2_ASAP7_75t_R u_buffer_trn0_record_0 (.A(trn0_record_0), .Y(block_trn0_record[0]));
  BUFx2_ASAP7_75t_R u_buffer_trn0_record_65 (.A(trn0_record_65), .Y(block_trn0_record[65]));
  BUFx2_ASAP7_75t_R u_buffer_trn1_record_160 (.A(trn1_record_160), .Y(block_trn1_record[160]));

  // the block's other inputs are left open in this trial
  mdp u_mdp (
    .core_clk(core_clk),
    .core_rst_n(block_core_rst_n),
    .lkp0_valid(block_lkp0_valid),
    .lkp1_valid(block_lkp1_valid),
    .lkp0_pc(block_lkp0_pc),
    .hist_valid(block_hist_valid),
    .trn0_valid(block_trn0_valid),
    .trn1_valid(block_trn1_valid),
    .trn0_kind(block_trn0_kind),
    .trn1_distance(block_trn1_distance),
    .trn0_record(block_trn0_record),
    .trn1_record(block_trn1_record),
    .pred0_valid(block_pred0_valid),
    .pred1_valid(block_pred1_valid),
    .pred0_hit(block_pred0_hit),
    .pred0_distance(block_pred0_distance),
    .pred0_record(block_pred0_record),
    .mbist_done(block_mbist_done),
    .mbist_fail(block_mbist_fail)
  );

endmodule
