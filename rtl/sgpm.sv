// ----------------------------------------------------------------------------
// sgpm.sv : SGPM search engine top level
// ----------------------------------------------------------------------------

module sgpm
  import sgpm_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic [79:0]  nbr_data,

  input  logic         org_valid,
  output logic         org_ready,
  input  logic [159:0] org_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_rst;

  sgpm_core_reset u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .core_rst  (core_rst)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Command unit and neighbour store
  // ==========================================================================

  logic       enable;
  logic       desc_valid;
  logic       desc_ready;
  cu_desc_t   desc;
  logic [4:0] err_event;
  logic       halted;
  logic       cmd_busy;

  sgpm_cmd u_cmd (
    .clk        (clk),
    .core_rst   (core_rst),
    .enable     (enable),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc       (desc),
    .err_event  (err_event),
    .halted     (halted),
    .busy       (cmd_busy)
  );

  logic                beat_valid;
  logic                beat_ready;
  logic [NBR_BITS-1:0] beat_data;

  sgpm_nbr_store u_nbr_store (
    .clk        (clk),
    .core_rst   (core_rst),
    .nbr_valid  (nbr_valid),
    .nbr_ready  (nbr_ready),
    .nbr_data   (nbr_data),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data)
  );

  // ==========================================================================
  // Reference unit and angular predictor
  // ==========================================================================

  logic                          win_valid;
  logic                          win_ready;
  cu_desc_t                      win_desc;
  logic [WINDOW_LINE*10-1:0]     win_main_top;
  logic [(WINDOW_LINE-1)*10-1:0] win_left;
  logic                          ref_busy;

  sgpm_ref u_ref (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc         (desc),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_desc     (win_desc),
    .win_main_top (win_main_top),
    .win_left     (win_left),
    .busy         (ref_busy)
  );

  logic [1:0]           set_free;
  logic                 pw_en;
  logic                 pw_set;
  logic [1:0]           pw_slot;
  logic [5:0]           pw_addr;
  logic [WORD_BITS-1:0] pw_data;
  logic                 job_valid;
  logic                 job_ready;
  cu_desc_t             job_desc;
  logic                 job_set;
  logic                 pred_busy;

  sgpm_pred u_pred (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_desc     (win_desc),
    .win_main_top (win_main_top),
    .win_left     (win_left),
    .set_free     (set_free),
    .pw_en        (pw_en),
    .pw_set       (pw_set),
    .pw_slot      (pw_slot),
    .pw_addr      (pw_addr),
    .pw_data      (pw_data),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_desc     (job_desc),
    .job_set      (job_set),
    .busy         (pred_busy)
  );

  // ==========================================================================
  // Read issue and prediction buffer
  // ==========================================================================

  logic       org_avail;
  logic       org_pop;
  logic       credit_avail;
  logic       credit_take;
  logic       pr_en;
  logic       pr_set;
  logic [1:0] pr_slot_a;
  logic [1:0] pr_slot_b;
  logic [5:0] pr_addr;
  logic       iss_valid;
  logic [5:0] iss_split;
  logic [1:0] iss_size;
  logic [5:0] iss_word;
  logic [2:0] iss_cand;
  logic       iss_last_word;
  logic       iss_last_cu;
  logic       rh_push;
  logic [1:0] rh_size;
  logic [2:0] rh_x8;
  logic [2:0] rh_y8;
  logic [3:0] rh_ncand;
  logic       rh_field_err;
  logic       issue_busy;

  sgpm_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_desc      (job_desc),
    .job_set       (job_set),
    .org_avail     (org_avail),
    .org_pop       (org_pop),
    .credit_avail  (credit_avail),
    .credit_take   (credit_take),
    .pr_en         (pr_en),
    .pr_set        (pr_set),
    .pr_slot_a     (pr_slot_a),
    .pr_slot_b     (pr_slot_b),
    .pr_addr       (pr_addr),
    .iss_valid     (iss_valid),
    .iss_split     (iss_split),
    .iss_size      (iss_size),
    .iss_word      (iss_word),
    .iss_cand      (iss_cand),
    .iss_last_word (iss_last_word),
    .iss_last_cu   (iss_last_cu),
    .rh_push       (rh_push),
    .rh_size       (rh_size),
    .rh_x8         (rh_x8),
    .rh_y8         (rh_y8),
    .rh_ncand      (rh_ncand),
    .rh_field_err  (rh_field_err),
    .set_free      (set_free),
    .busy          (issue_busy)
  );

  logic [WORD_BITS-1:0] op_a;
  logic [WORD_BITS-1:0] op_b;

  sgpm_pbuf u_pbuf (
    .clk       (clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .pw_en     (pw_en),
    .pw_set    (pw_set),
    .pw_slot   (pw_slot),
    .pw_addr   (pw_addr),
    .pw_data   (pw_data),
    .pr_en     (pr_en),
    .pr_set    (pr_set),
    .pr_slot_a (pr_slot_a),
    .pr_slot_b (pr_slot_b),
    .pr_addr   (pr_addr),
    .op_a      (op_a),
    .op_b      (op_b)
  );

  // ==========================================================================
  // Original queue, blend lanes and SATD engine
  // ==========================================================================

  logic [WORD_BITS-1:0] org_word;

  sgpm_org_queue u_org_queue (
    .clk       (clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .org_valid (org_valid),
    .org_ready (org_ready),
    .org_data  (org_data),
    .org_pop   (org_pop),
    .org_avail (org_avail),
    .org_word  (org_word)
  );

  logic                         bl_valid;
  logic [2:0]                   bl_row;
  logic [2:0]                   bl_cand;
  logic                         bl_last;
  logic                         bl_last_cu;
  logic [LANES*SAMPLE_BITS-1:0] bl_pred;
  logic [LANES*SAMPLE_BITS-1:0] bl_org;

  sgpm_blend #(
    .LANES (LANES)
  ) u_blend (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .iss_valid     (iss_valid),
    .iss_split     (iss_split),
    .iss_size      (iss_size),
    .iss_word      (iss_word),
    .iss_cand      (iss_cand),
    .iss_last_word (iss_last_word),
    .iss_last_cu   (iss_last_cu),
    .op_a          (op_a),
    .op_b          (op_b),
    .org_word      (org_word),
    .bl_valid      (bl_valid),
    .bl_row        (bl_row),
    .bl_cand       (bl_cand),
    .bl_last       (bl_last),
    .bl_last_cu    (bl_last_cu),
    .bl_pred       (bl_pred),
    .bl_org        (bl_org)
  );

  logic                 cost_valid;
  logic [COST_BITS-1:0] cost;
  logic [2:0]           cost_cand;
  logic                 cost_last_cu;

  sgpm_satd #(
    .LANES (LANES)
  ) u_satd (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .bl_valid     (bl_valid),
    .bl_row       (bl_row),
    .bl_cand      (bl_cand),
    .bl_last      (bl_last),
    .bl_last_cu   (bl_last_cu),
    .bl_pred      (bl_pred),
    .bl_org       (bl_org),
    .cost_valid   (cost_valid),
    .cost         (cost),
    .cost_cand    (cost_cand),
    .cost_last_cu (cost_last_cu)
  );

  // ==========================================================================
  // Candidate selector and result queue
  // ==========================================================================

  logic res_done;
  logic select_busy;

  sgpm_select u_select (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .cost_valid   (cost_valid),
    .cost         (cost),
    .cost_cand    (cost_cand),
    .cost_last_cu (cost_last_cu),
    .rh_push      (rh_push),
    .rh_size      (rh_size),
    .rh_x8        (rh_x8),
    .rh_y8        (rh_y8),
    .rh_ncand     (rh_ncand),
    .rh_field_err (rh_field_err),
    .credit_take  (credit_take),
    .credit_avail (credit_avail),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_done     (res_done),
    .busy         (select_busy)
  );

  logic [7:0] latency_max;

  sgpm_latency_check u_latency_check (
    .clk           (clk),
    .core_rst      (core_rst),
    .iss_valid     (iss_valid),
    .iss_last_word (iss_last_word),
    .cost_valid    (cost_valid),
    .latency_max   (latency_max)
  );

  // ==========================================================================
  // Register block and its crossings
  // ==========================================================================

  logic        core_busy;
  logic        ctrl_enable;
  logic        snap_req;
  logic        snap_ack;
  logic [31:0] snap_count;
  logic [7:0]  snap_latency;
  logic [4:0]  snap_error;
  logic [3:0]  status_level;

  assign core_busy = cmd_busy | ref_busy | pred_busy | issue_busy | select_busy;

  sgpm_status_xfer u_status_xfer (
    .clk          (clk),
    .core_rst     (core_rst),
    .err_event    (err_event),
    .halted       (halted),
    .busy         (core_busy),
    .res_done     (res_done),
    .latency_max  (latency_max),
    .enable       (enable),
    .ctrl_enable  (ctrl_enable),
    .snap_req     (snap_req),
    .snap_ack     (snap_ack),
    .snap_count   (snap_count),
    .snap_latency (snap_latency),
    .snap_error   (snap_error),
    .status_level (status_level)
  );

  sgpm_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ctrl_enable   (ctrl_enable),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snap_count    (snap_count),
    .snap_latency  (snap_latency),
    .snap_error    (snap_error),
    .status_level  (status_level)
  );

endmodule
