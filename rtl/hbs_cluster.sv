// ------------------------------------------------------------------
// hbs_cluster.sv   hash cluster partition top
// ------------------------------------------------------------------

module hbs_cluster
  import hbs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Dispatch port
  input  logic                           disp_valid,
  input  logic [15:0]                    disp_tag,
  input  logic [127:0]                   disp_data,
  output logic                           disp_credit,
  output logic                           disp_buffer_credit,

  // Return port
  output logic                           ret_valid,
  output logic [15:0]                    ret_tag,
  output logic [255:0]                   ret_data,
  input  logic                           ret_credit,

  // Test
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

  // ----------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------

  logic cluster_rst_n;

  hbs_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cluster_rst_n)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Queue
  // ----------------------------------------------------------------

  logic [LANES-1:0]        fetch_ready;
  logic [LANES-1:0]        claim;
  logic [LANES-1:0]        row_valid;
  logic [2:0]              row_index;
  logic [127:0]            row_data;
  job_tag_t                row_tag;
  logic [5:0]              jobs_waiting;

  hbs_queue u_queue (
    .clk                (clk),
    .rst_n              (cluster_rst_n),
    .scan_en            (scan_en),
    .disp_valid         (disp_valid),
    .disp_tag           (job_tag_t'(disp_tag)),
    .disp_data          (disp_data),
    .disp_credit        (disp_credit),
    .disp_buffer_credit (disp_buffer_credit),
    .fetch_ready        (fetch_ready),
    .claim              (claim),
    .row_valid          (row_valid),
    .row_index          (row_index),
    .row_data           (row_data),
    .row_tag            (row_tag),
    .jobs_waiting       (jobs_waiting)
  );

  // ----------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------

  logic [LANES-1:0]        result_valid;
  logic [LANES-1:0][255:0] result_data;
  job_tag_t [LANES-1:0]    result_tag;
  logic [LANES-1:0]        result_taken;
  logic [LANES-1:0]        job_start;
  logic [LANES-1:0]        next_claimed;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hbs_lane u_lane (
      .clk          (clk),
      .rst_n        (cluster_rst_n),
      .scan_en      (scan_en),
      .claim        (claim[lane]),
      .fetch_ready  (fetch_ready[lane]),
      .row_valid    (row_valid[lane]),
      .row_index    (row_index),
      .row_data     (row_data),
      .row_tag      (row_tag),
      .result_valid (result_valid[lane]),
      .result_data  (result_data[lane]),
      .result_tag   (result_tag[lane]),
      .result_taken (result_taken[lane]),
      .job_start    (job_start[lane]),
      .next_claimed (next_claimed[lane])
    );
  end

  // ----------------------------------------------------------------
  // Return arbiter
  // ----------------------------------------------------------------

  job_tag_t return_tag;

  hbs_return_arbiter u_return (
    .clk          (clk),
    .rst_n        (cluster_rst_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_tag   (result_tag),
    .result_taken (result_taken),
    .ret_valid    (ret_valid),
    .ret_tag      (return_tag),
    .ret_data     (ret_data),
    .ret_credit   (ret_credit)
  );

  assign ret_tag = return_tag;

  // ----------------------------------------------------------------
  // Lane interval
  // ----------------------------------------------------------------

  // A start is required 68 cycles after the previous one when, at cycle 16
  // of that job, the lane had claimed its next job or the queue held a
  // complete job for every lane still without one. A reset inside the
  // window restarts every lane, so windows that saw one are skipped; the
  // reset stays low for at least six cycles, so a sample every fourth
  // cycle finds it.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_interval
    lane_interval : assert property (
      @(posedge clk) disable iff (!cluster_rst_n)
      ($past(job_start[lane], 68) && $past(next_claimed[lane] || (32'(jobs_waiting) >= LANES - $countones(next_claimed)), 52)
       && $past(cluster_rst_n, 1)
       && $past(cluster_rst_n, 5)
       && $past(cluster_rst_n, 9)
       && $past(cluster_rst_n, 13)
       && $past(cluster_rst_n, 17)
       && $past(cluster_rst_n, 21)
       && $past(cluster_rst_n, 25)
       && $past(cluster_rst_n, 29)
       && $past(cluster_rst_n, 33)
       && $past(cluster_rst_n, 37)
       && $past(cluster_rst_n, 41)
       && $past(cluster_rst_n, 45)
       && $past(cluster_rst_n, 49)
       && $past(cluster_rst_n, 53)
       && $past(cluster_rst_n, 57)
       && $past(cluster_rst_n, 61)
       && $past(cluster_rst_n, 65)
       && $past(cluster_rst_n, 68))
        |-> job_start[lane]
    );
  end

endmodule
