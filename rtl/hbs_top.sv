// ------------------------------------------------------------------
// hbs_top.sv   Pastorale-HBS top level
// ------------------------------------------------------------------

module hbs_top
  import hbs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       host_clk,
  input  logic                       host_rst_n,

  // Job stream
  input  logic                       job_valid,
  input  logic                       job_last,
  input  logic [63:0]                job_data,
  output logic                       job_ready,

  // Chain-end stream
  output logic                       end_valid,
  output logic                       end_last,
  output logic [63:0]                end_data,
  input  logic                       end_ready,

  // Register port
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  // Test
  input  logic                       test_mode,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // ----------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------

  logic core_rst_n;

  hbs_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Intake
  // ----------------------------------------------------------------

  logic             intake_hold;
  logic             context_free;
  logic [1:0]       context_busy;
  logic [1:0]       context_started;
  logic             older_context;
  logic             start_valid;
  logic             start_context;
  logic [1:0][1:0]  context_op;
  logic [1:0][15:0] context_job_id;
  logic [1:0][31:0] context_layer;
  logic [1:0][63:0] context_tree;
  logic [1:0][31:0] context_ots;
  logic             digest_valid;
  logic             digest_context;
  logic [1:0]       digest_index;
  logic [63:0]      digest_data;
  logic             intake_write;
  logic             intake_bank;
  logic [7:0]       intake_row;
  logic [255:0]     intake_data;
  logic             intake_grant;
  logic             event_accepted;
  logic             accepted_context;
  logic             event_dropped;

  hbs_intake u_intake (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_last         (job_last),
    .job_data         (job_data),
    .job_ready        (job_ready),
    .intake_hold      (intake_hold),
    .context_free     (context_free),
    .context_busy     (context_busy),
    .context_started  (context_started),
    .older_context    (older_context),
    .start_valid      (start_valid),
    .start_context    (start_context),
    .context_op       (context_op),
    .context_job_id   (context_job_id),
    .context_layer    (context_layer),
    .context_tree     (context_tree),
    .context_ots      (context_ots),
    .digest_valid     (digest_valid),
    .digest_context   (digest_context),
    .digest_index     (digest_index),
    .digest_data      (digest_data),
    .write_request    (intake_write),
    .write_bank       (intake_bank),
    .write_row        (intake_row),
    .write_data       (intake_data),
    .write_grant      (intake_grant),
    .event_accepted   (event_accepted),
    .accepted_context (accepted_context),
    .event_dropped    (event_dropped)
  );

  // ----------------------------------------------------------------
  // Digit unit
  // ----------------------------------------------------------------

  logic [1:0][CHAINS-1:0][3:0] first_step;
  logic [1:0][CHAINS-1:0][3:0] end_step;

  hbs_digits u_digits (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .digest_valid   (digest_valid),
    .digest_context (digest_context),
    .digest_index   (digest_index),
    .digest_data    (digest_data),
    .context_op     (context_op),
    .first_step     (first_step),
    .end_step       (end_step)
  );

  // ----------------------------------------------------------------
  // Scheduler
  // ----------------------------------------------------------------

  logic [1:0][CHAINS-1:0]   chain_done;
  logic [CLUSTERS-1:0]        ret_valid;
  logic [CLUSTERS-1:0][15:0]  ret_tag;
  logic [CLUSTERS-1:0]      return_consume;
  logic                     result_written;
  job_tag_t                 written_tag;
  logic [CLUSTERS-1:0]      disp_credit;
  logic [CLUSTERS-1:0]      disp_buffer_credit;
  logic [1:0]               stream_free;
  logic [1:0]               bank_reserved;
  logic                     job_start;
  logic                     job_stream;
  logic [1:0]               job_cluster;
  job_tag_t                 job_tag;
  logic                     job_from_return;
  logic [1:0]               job_return_index;
  logic [2:0]               job_return_type;

  hbs_scheduler u_scheduler (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .start_valid        (start_valid),
    .start_context      (start_context),
    .context_free       (context_free),
    .older_context      (older_context),
    .context_op         (context_op),
    .first_step         (first_step),
    .end_step           (end_step),
    .chain_done         (chain_done),
    .arrive_valid       (ret_valid),
    .arrive_tag         (ret_tag),
    .return_consume     (return_consume),
    .result_written     (result_written),
    .written_tag        (written_tag),
    .disp_credit        (disp_credit),
    .disp_buffer_credit (disp_buffer_credit),
    .stream_free        (stream_free),
    .bank_reserved      (bank_reserved),
    .job_valid          (job_start),
    .job_stream         (job_stream),
    .job_cluster        (job_cluster),
    .job_tag            (job_tag),
    .job_from_return    (job_from_return),
    .job_return_index   (job_return_index),
    .job_return_type    (job_return_type)
  );

  // ----------------------------------------------------------------
  // Block builder
  // ----------------------------------------------------------------

  logic [1:0]                feed_index;
  logic [255:0]              feed_data;
  logic [1:0]                build_read;
  logic [1:0][7:0]           build_row;
  logic [1:0][255:0]         store_data;
  logic [CLUSTERS-1:0]       disp_valid;
  logic [CLUSTERS-1:0][15:0] disp_tag;
  logic [CLUSTERS-1:0][127:0] disp_data;

  hbs_builder u_builder (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .start_valid        (job_start),
    .start_stream       (job_stream),
    .start_cluster      (job_cluster),
    .start_tag          (job_tag),
    .start_from_return  (job_from_return),
    .start_return_index (job_return_index),
    .start_return_type  (job_return_type),
    .stream_free        (stream_free),
    .bank_reserved      (bank_reserved),
    .feed_index         (feed_index),
    .feed_data          (feed_data),
    .read_valid         (build_read),
    .read_row           (build_row),
    .read_data          (store_data),
    .context_layer      (context_layer),
    .context_tree       (context_tree),
    .context_ots        (context_ots),
    .disp_valid         (disp_valid),
    .disp_tag           (disp_tag),
    .disp_data          (disp_data)
  );

  // ----------------------------------------------------------------
  // Return unit
  // ----------------------------------------------------------------

  logic [CLUSTERS-1:0][255:0] ret_data;
  logic [CLUSTERS-1:0]        ret_credit;
  logic                       result_write;
  logic                       result_bank;
  logic [7:0]                 result_row;
  logic [255:0]               result_data;
  logic                       result_grant;

  hbs_return u_return (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .ret_credit     (ret_credit),
    .consume        (return_consume),
    .result_written (result_written),
    .written_tag    (written_tag),
    .feed_index     (feed_index),
    .feed_data      (feed_data),
    .write_request  (result_write),
    .write_bank     (result_bank),
    .write_row      (result_row),
    .write_data     (result_data),
    .write_grant    (result_grant)
  );

  // ----------------------------------------------------------------
  // Context store
  // ----------------------------------------------------------------

  logic       output_read;
  logic       output_bank;
  logic [7:0] output_row;
  logic       output_grant;

  hbs_store u_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .build_read   (build_read),
    .build_row    (build_row),
    .return_write (result_write),
    .return_bank  (result_bank),
    .return_row   (result_row),
    .return_data  (result_data),
    .return_grant (result_grant),
    .intake_write (intake_write),
    .intake_bank  (intake_bank),
    .intake_row   (intake_row),
    .intake_data  (intake_data),
    .intake_grant (intake_grant),
    .output_read  (output_read),
    .output_bank  (output_bank),
    .output_row   (output_row),
    .output_grant (output_grant),
    .read_data    (store_data)
  );

  // ----------------------------------------------------------------
  // Chain-end output
  // ----------------------------------------------------------------

  logic output_active;

  hbs_end_output u_end_output (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .end_valid       (end_valid),
    .end_last        (end_last),
    .end_data        (end_data),
    .end_ready       (end_ready),
    .context_started (context_started),
    .older_context   (older_context),
    .context_op      (context_op),
    .context_job_id  (context_job_id),
    .context_ots     (context_ots),
    .chain_done      (chain_done),
    .context_free    (context_free),
    .output_active   (output_active),
    .read_request    (output_read),
    .read_bank       (output_bank),
    .read_row        (output_row),
    .read_grant      (output_grant),
    .read_data       (store_data)
  );

  // ----------------------------------------------------------------
  // Clusters, west to east
  // ----------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [CLUSTERS-1:0][CLUSTER_SCAN_CHAINS-1:0] cluster_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  hbs_cluster u_cluster0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .disp_valid         (disp_valid[0]),
    .disp_tag           (disp_tag[0]),
    .disp_data          (disp_data[0]),
    .disp_credit        (disp_credit[0]),
    .disp_buffer_credit (disp_buffer_credit[0]),
    .ret_valid          (ret_valid[0]),
    .ret_tag            (ret_tag[0]),
    .ret_data           (ret_data[0]),
    .ret_credit         (ret_credit[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            ('0),
    .scan_out           (cluster_scan_out[0])
  );

  hbs_cluster u_cluster1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .disp_valid         (disp_valid[1]),
    .disp_tag           (disp_tag[1]),
    .disp_data          (disp_data[1]),
    .disp_credit        (disp_credit[1]),
    .disp_buffer_credit (disp_buffer_credit[1]),
    .ret_valid          (ret_valid[1]),
    .ret_tag            (ret_tag[1]),
    .ret_data           (ret_data[1]),
    .ret_credit         (ret_credit[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            ('0),
    .scan_out           (cluster_scan_out[1])
  );

  hbs_cluster u_cluster2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .disp_valid         (disp_valid[2]),
    .disp_tag           (disp_tag[2]),
    .disp_data          (disp_data[2]),
    .disp_credit        (disp_credit[2]),
    .disp_buffer_credit (disp_buffer_credit[2]),
    .ret_valid          (ret_valid[2]),
    .ret_tag            (ret_tag[2]),
    .ret_data           (ret_data[2]),
    .ret_credit         (ret_credit[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            ('0),
    .scan_out           (cluster_scan_out[2])
  );

  hbs_cluster u_cluster3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .disp_valid         (disp_valid[3]),
    .disp_tag           (disp_tag[3]),
    .disp_data          (disp_data[3]),
    .disp_credit        (disp_credit[3]),
    .disp_buffer_credit (disp_buffer_credit[3]),
    .ret_valid          (ret_valid[3]),
    .ret_tag            (ret_tag[3]),
    .ret_data           (ret_data[3]),
    .ret_credit         (ret_credit[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            ('0),
    .scan_out           (cluster_scan_out[3])
  );

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------

  logic        core_access;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;

  hbs_regport u_regport (
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .core_access (core_access),
    .core_write  (core_write),
    .core_addr   (core_addr),
    .core_wdata  (core_wdata),
    .core_rdata  (core_rdata)
  );

  // ----------------------------------------------------------------
  // Counter events and job cycles
  // ----------------------------------------------------------------

  // LAST_CYCLES counts from the first descriptor beat to the last output
  // beat, both included. The start is stamped one cycle after the first
  // beat, hence the 2. The events are registered with their value, and
  // the finish takes one more cycle because the subtraction is split.
  logic [15:0]      cycle_low;
  logic [15:0]      cycle_high;
  logic             low_wraps;
  logic [1:0][31:0] job_start_cycle;
  logic             event_accepted_reg;
  logic             event_dropped_reg;
  logic [2:0]       event_results_reg;
  logic             finish_pending;
  logic [17:0]      finish_low;
  logic [15:0]      finish_high;
  logic [15:0]      start_high;
  logic             event_finished_reg;
  logic [31:0]      job_cycles_reg;
  logic [2:0]       results_now;
  logic [17:0]      finish_job;

  always_comb begin
    results_now = 3'd0;
    for (int k = 0; k < CLUSTERS; k++) begin
      results_now = results_now + {2'd0, ret_valid[k]};
    end
  end

  // The upper half steps on a carry prepared one cycle ahead
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle_low  <= 16'd0;
      cycle_high <= 16'd0;
      low_wraps  <= 1'b0;
    end else begin
      cycle_low <= cycle_low + 16'd1;
      low_wraps <= cycle_low == 16'hfffe;
      if (low_wraps) begin
        cycle_high <= cycle_high + 16'd1;
      end
    end
  end

  // The op and job_id of the job whose last output beat leaves, taken
  // before the context is freed and held for LAST_JOB
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      finish_job <= '0;
    end else if (context_free) begin
      finish_job <= {context_op[older_context], context_job_id[older_context]};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_start_cycle    <= '0;
      event_accepted_reg <= 1'b0;
      event_dropped_reg  <= 1'b0;
      event_results_reg  <= 3'd0;
      finish_pending     <= 1'b0;
      finish_low         <= 18'd0;
      finish_high        <= 16'd0;
      start_high         <= 16'd0;
      event_finished_reg <= 1'b0;
      job_cycles_reg     <= 32'd0;
    end else begin
      event_accepted_reg <= event_accepted;
      event_dropped_reg  <= event_dropped;
      event_results_reg  <= results_now;
      if (event_accepted) begin
        job_start_cycle[accepted_context] <= {cycle_high, cycle_low};
      end

      finish_pending <= context_free;
      if (context_free) begin
        finish_low  <= {2'd0, cycle_low} - {2'd0, job_start_cycle[older_context][15:0]} + 18'd2;
        finish_high <= cycle_high;
        start_high  <= job_start_cycle[older_context][31:16];
      end

      event_finished_reg <= finish_pending;
      if (finish_pending) begin
        job_cycles_reg <= {finish_high - start_high + {{14{finish_low[17]}}, finish_low[17:16]},
                           finish_low[15:0]};
      end
    end
  end

  hbs_registers u_registers (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_access        (core_access),
    .core_write         (core_write),
    .core_addr          (core_addr),
    .core_wdata         (core_wdata),
    .core_rdata         (core_rdata),
    .event_job_accepted (event_accepted_reg),
    .event_job_finished (event_finished_reg),
    .event_job_dropped  (event_dropped_reg),
    .event_results      (event_results_reg),
    .job_cycles         (job_cycles_reg),
    .job_name           (finish_job),
    .contexts_busy      (context_busy),
    .output_active      (output_active),
    .intake_hold        (intake_hold)
  );

endmodule
