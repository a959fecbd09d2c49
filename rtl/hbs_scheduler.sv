// ------------------------------------------------------------------
// hbs_scheduler.sv   chain state, job choice and queue credits
// ------------------------------------------------------------------

module hbs_scheduler
  import hbs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Contexts
  input  logic                        start_valid,
  input  logic                        start_context,
  input  logic                        context_free,
  input  logic                        older_context,
  input  logic [1:0][1:0]             context_op,
  input  logic [1:0][CHAINS-1:0][3:0] first_step,
  input  logic [1:0][CHAINS-1:0][3:0] end_step,
  output logic [1:0][CHAINS-1:0]      chain_done,

  // Return registers
  input  logic [CLUSTERS-1:0]         arrive_valid,
  input  job_tag_t [CLUSTERS-1:0]     arrive_tag,
  output logic [CLUSTERS-1:0]         return_consume,
  input  logic                        result_written,
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_tag_t                    written_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // Cluster credits
  input  logic [CLUSTERS-1:0]         disp_credit,
  input  logic [CLUSTERS-1:0]         disp_buffer_credit,

  // Builder
  input  logic [1:0]                  stream_free,
  input  logic [1:0]                  bank_reserved,
  output logic                        job_valid,
  output logic                        job_stream,
  output logic [1:0]                  job_cluster,
  output job_tag_t                    job_tag,
  output logic                        job_from_return,
  output logic [1:0]                  job_return_index,
  output logic [2:0]                  job_return_type
);

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------

  // Per chain
  logic [1:0][CHAINS-1:0][3:0] step;
  logic [1:0][CHAINS-1:0]      key_issued;
  logic [1:0][CHAINS-1:0]      key_back;
  logic [1:0][CHAINS-1:0]      f1_back;
  logic [1:0][CHAINS-1:0]      mask_issued;
  logic [1:0][CHAINS-1:0]      mask_back;
  logic [1:0][CHAINS-1:0]      x_back;

  // Per context
  logic [1:0]      active;
  logic [1:0]      pub_issued;
  logic [1:0]      sk_issued;
  logic [1:0]      pub_ready;
  logic [1:0]      sk_ready;
  logic [1:0][6:0] secret_next;
  logic [1:0][3:0] level;

  // Per cluster
  logic [CLUSTERS-1:0][5:0] occupancy;
  logic [CLUSTERS-1:0]      buffer_credit;
  logic [CLUSTERS-1:0]      slot_returned;
  logic [CLUSTERS-1:0]      buffer_returned;

  // ----------------------------------------------------------------
  // Eligibility
  // ----------------------------------------------------------------

  logic [1:0][CHAINS-1:0] has_steps;
  logic [1:0][CHAINS-1:0] at_level;
  logic [1:0][CHAINS-1:0] in_band;
  logic [1:0][CHAINS-1:0] f2_waiting;
  logic [1:0][CHAINS-1:0] dependent;
  logic [1:0][CHAINS-1:0] run_ahead_now;
  logic [1:0][CHAINS-1:0] run_ahead;
  logic [1:0][4:0]        level_above;
  logic [1:0]             seed_pending;
  logic [1:0]             secret_pending;
  logic [1:0]             wants;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      level_above[c] = {1'b0, level[c]} + 5'd1;
      for (int i = 0; i < CHAINS; i++) begin
        has_steps[c][i]     = step[c][i] != end_step[c][i];
        at_level[c][i]      = has_steps[c][i] & (step[c][i] == level[c]);
        in_band[c][i]       = (step[c][i] == level[c]) | ({1'b0, step[c][i]} == level_above[c]);
        f2_waiting[c][i]    = f1_back[c][i] & mask_back[c][i] & x_back[c][i];
        dependent[c][i]     = active[c] & (f2_waiting[c][i] | key_back[c][i]);
        run_ahead_now[c][i] = active[c] & pub_ready[c] & has_steps[c][i] & in_band[c][i]
                              & ~(key_issued[c][i] & mask_issued[c][i]);
        chain_done[c][i]    = ~has_steps[c][i] & x_back[c][i];
      end
      seed_pending[c]   = active[c] & (~pub_issued[c] | (~sk_issued[c] & context_op[c] != OP_VERIFY));
      secret_pending[c] = active[c] & sk_ready[c] & secret_next[c] < 7'(CHAINS);
    end
  end

  // The run-ahead vectors and the context choice are registered to
  // keep the level compares out of the candidate path. Their one cycle
  // of delay only matters after a start from the candidate, which is
  // why the candidate then rests for two cycles.
  logic choice_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_ahead      <= '0;
      wants          <= '0;
      choice_context <= 1'b0;
    end else begin
      run_ahead <= run_ahead_now;
      for (int c = 0; c < 2; c++) begin
        wants[c] <= (|dependent[c]) | seed_pending[c] | secret_pending[c] | (|run_ahead_now[c]);
      end
      if (wants[older_context]) begin
        choice_context <= older_context;
      end else begin
        choice_context <= ~older_context;
      end
    end
  end

  // ----------------------------------------------------------------
  // Candidate from the chain state
  // ----------------------------------------------------------------

  // The older context goes first. The choice is registered and tried in
  // the next cycle, and it is not renewed in the cycle it starts nor in
  // the one after, so a job is never chosen twice.
  logic [CHAINS-1:0] dependent_vector;
  logic [CHAINS-1:0] run_ahead_vector;
  logic [6:0]        dependent_chain;
  logic [6:0]        run_ahead_chain;
  logic              dependent_any;
  logic              run_ahead_any;
  logic [6:0]        chosen_chain;
  logic [3:0]        chosen_step;
  job_tag_t          choice_tag;
  logic              choice_valid;

  assign dependent_vector = dependent[choice_context];
  assign run_ahead_vector = run_ahead[choice_context];

  // Lowest chain first, by a tree of seven levels
  function automatic logic [7:0] first_set(input logic [CHAINS-1:0] vector);
    logic [127:0]      found;
    logic [127:0][6:0] index;
    found = '0;
    index = '0;
    found[CHAINS-1:0] = vector;
    for (int depth = 0; depth < 7; depth++) begin
      for (int node = 0; node < (64 >> depth); node++) begin
        if (found[2 * node]) begin
          index[node] = index[2 * node];
        end else begin
          index[node] = index[2 * node + 1] | 7'(1 << depth);
        end
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  assign {dependent_any, dependent_chain} = first_set(dependent_vector);
  assign {run_ahead_any, run_ahead_chain} = first_set(run_ahead_vector);

  assign chosen_chain = dependent_any ? dependent_chain : run_ahead_chain;
  assign chosen_step  = step[choice_context][chosen_chain];

  always_comb begin
    choice_tag            = '0;
    choice_tag.context_id = choice_context;
    choice_valid          = dependent_any | seed_pending[choice_context]
                            | secret_pending[choice_context] | run_ahead_any;
    if (dependent_any) begin
      choice_tag.chain        = chosen_chain;
      choice_tag.hash_address = chosen_step;
      if (f2_waiting[choice_context][chosen_chain]) begin
        choice_tag.job_type = JOB_F2;
      end else begin
        choice_tag.job_type = JOB_F1;
      end
    end else if (seed_pending[choice_context]) begin
      if (!pub_issued[choice_context]) begin
        choice_tag.job_type = JOB_SEED_PUB;
      end else begin
        choice_tag.job_type = JOB_SEED_SK;
      end
    end else if (secret_pending[choice_context]
                 && (!run_ahead_any || secret_next[choice_context] < run_ahead_chain)) begin
      choice_tag.job_type = JOB_SECRET;
      choice_tag.chain    = secret_next[choice_context];
    end else begin
      choice_tag.chain        = chosen_chain;
      choice_tag.hash_address = chosen_step;
      if (!key_issued[choice_context][chosen_chain]) begin
        choice_tag.job_type = JOB_KEY;
      end else begin
        choice_tag.job_type = JOB_MASK;
      end
    end
  end

  logic     candidate_valid;
  job_tag_t candidate_tag;
  logic     candidate_go;
  logic     candidate_rest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_tag   <= '0;
      candidate_rest  <= 1'b0;
    end else begin
      candidate_rest <= candidate_go;
      if (candidate_go || candidate_rest) begin
        candidate_valid <= 1'b0;
      end else begin
        candidate_valid <= choice_valid;
        candidate_tag   <= choice_tag;
      end
    end
  end

  // ----------------------------------------------------------------
  // Fast path from the return registers
  // ----------------------------------------------------------------

  // One arriving result per cycle is looked up, in turn among the
  // clusters, while it is still on its way into the return register. A
  // flag set in that cycle is missed, which only sends the result on to
  // the store. No flag the lookup relies on can clear meanwhile, since
  // only the step's own dependent job clears them.
  logic [1:0] arrive_pointer;
  logic [1:0] arrive_index;
  logic       arrive_any;
  job_tag_t   lookup_tag;
  logic       lookup_f1_back;
  logic       lookup_mask_back;
  logic       lookup_x_back;
  logic       lookup_last;
  logic       lookup_store_state;
  job_tag_t   lookup_job;

  always_comb begin
    arrive_index = arrive_pointer;
    arrive_any   = 1'b0;
    for (int n = CLUSTERS - 1; n >= 0; n--) begin
      if (arrive_valid[2'(arrive_pointer + 2'(n))]) begin
        arrive_index = 2'(arrive_pointer + 2'(n));
        arrive_any   = 1'b1;
      end
    end
  end

  assign lookup_tag       = arrive_tag[arrive_index];
  assign lookup_f1_back   = f1_back[lookup_tag.context_id][lookup_tag.chain];
  assign lookup_mask_back = mask_back[lookup_tag.context_id][lookup_tag.chain];
  assign lookup_x_back    = x_back[lookup_tag.context_id][lookup_tag.chain];

  // A result completes a step when the other two are already stored
  always_comb begin
    lookup_job          = lookup_tag;
    lookup_job.job_type = JOB_F2;
    lookup_job.spare    = 1'b0;
    lookup_last         = 1'b0;
    lookup_store_state  = 1'b1;
    case (lookup_tag.job_type)
      JOB_KEY: begin
        lookup_job.job_type = JOB_F1;
        lookup_last         = 1'b1;
        lookup_store_state  = 1'b0;
      end
      JOB_F1: begin
        lookup_last        = lookup_mask_back & lookup_x_back;
        lookup_store_state = 1'b0;
      end
      JOB_MASK: begin
        lookup_last = lookup_f1_back & lookup_x_back;
      end
      JOB_F2: begin
        lookup_job.hash_address = lookup_tag.hash_address + 4'd1;
        lookup_last             = lookup_f1_back & lookup_mask_back;
      end
      JOB_SECRET: begin
        lookup_job.hash_address = 4'd0;
        lookup_last             = lookup_f1_back & lookup_mask_back;
      end
      default: begin
      end
    endcase
  end

  logic       fast_valid;
  logic [1:0] fast_index;
  job_tag_t   fast_tag;
  logic [2:0] fast_result_type;
  logic       fast_store_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_pointer   <= 2'd0;
      fast_valid       <= 1'b0;
      fast_index       <= 2'd0;
      fast_tag         <= '0;
      fast_result_type <= 3'd0;
      fast_store_state <= 1'b0;
    end else begin
      if (arrive_any) begin
        arrive_pointer <= arrive_index + 2'd1;
      end
      fast_valid       <= arrive_any & lookup_last;
      fast_index       <= arrive_index;
      fast_tag         <= lookup_job;
      fast_result_type <= lookup_tag.job_type;
      fast_store_state <= lookup_store_state;
    end
  end

  // ----------------------------------------------------------------
  // Cluster choice
  // ----------------------------------------------------------------

  // Fewest queued jobs among the clusters holding both credits. The
  // younger context only takes a queue with fewer than LANES jobs.
  logic [CLUSTERS-1:0] older_allowed;
  logic [CLUSTERS-1:0] younger_allowed;
  logic [1:0]          older_cluster;
  logic [1:0]          younger_cluster;
  logic                older_any;
  logic                younger_any;

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      older_allowed[k]   = buffer_credit[k] & (occupancy[k] != 6'(QUEUE_SLOTS));
      younger_allowed[k] = older_allowed[k] & (occupancy[k] < 6'(LANES));
    end
  end

  // All pairs are compared at once. A cluster wins when no other one is
  // lower, or equal and of a lower number.
  function automatic logic [2:0] least_loaded(input logic [CLUSTERS-1:0]      allowed,
                                              input logic [CLUSTERS-1:0][5:0] load);
    logic [CLUSTERS-1:0][5:0] cost;
    logic [CLUSTERS-1:0]      wins;
    logic [1:0]               best;
    for (int k = 0; k < CLUSTERS; k++) begin
      cost[k] = allowed[k] ? load[k] : 6'h3f;
    end
    best = 2'd0;
    for (int k = 0; k < CLUSTERS; k++) begin
      wins[k] = allowed[k];
      for (int j = 0; j < CLUSTERS; j++) begin
        if (j < k && cost[j] <= cost[k]) begin
          wins[k] = 1'b0;
        end
        if (j > k && cost[j] < cost[k]) begin
          wins[k] = 1'b0;
        end
      end
      if (wins[k]) begin
        best = 2'(k);
      end
    end
    return {|allowed, best};
  endfunction

  assign {older_any, older_cluster}     = least_loaded(older_allowed, occupancy);
  assign {younger_any, younger_cluster} = least_loaded(younger_allowed, occupancy);

  // ----------------------------------------------------------------
  // Job start
  // ----------------------------------------------------------------

  logic       stream_any;
  logic       fast_older;
  logic       candidate_older;
  logic       candidate_store_state;
  logic       fast_go;
  logic [1:0] fast_cluster;
  logic [1:0] candidate_cluster;
  logic       fast_cluster_any;
  logic       candidate_cluster_any;

  assign stream_any      = |stream_free;
  assign fast_older      = fast_tag.context_id == older_context;
  assign candidate_older = candidate_tag.context_id == older_context;

  assign fast_cluster          = fast_older ? older_cluster : younger_cluster;
  assign fast_cluster_any      = fast_older ? older_any : younger_any;
  assign candidate_cluster     = candidate_older ? older_cluster : younger_cluster;
  assign candidate_cluster_any = candidate_older ? older_any : younger_any;

  // Jobs that start from a stored state read its row in their first
  // cycle, which must not meet a second-cycle read of the previous job
  assign candidate_store_state = candidate_tag.job_type != JOB_F1
                                 && candidate_tag.job_type != JOB_SEED_PUB
                                 && candidate_tag.job_type != JOB_SEED_SK;

  assign fast_go = fast_valid & stream_any & fast_cluster_any
                   & ~(fast_store_state & bank_reserved[fast_tag.context_id]);

  assign candidate_go = ~fast_go & candidate_valid & stream_any & candidate_cluster_any
                        & ~(candidate_store_state & bank_reserved[candidate_tag.context_id]);

  assign job_valid        = fast_go | candidate_go;
  assign job_stream       = ~stream_free[0];
  assign job_cluster      = fast_go ? fast_cluster : candidate_cluster;
  assign job_tag          = fast_go ? fast_tag : candidate_tag;
  assign job_from_return  = fast_go;
  assign job_return_index = fast_index;
  assign job_return_type  = fast_result_type;

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      return_consume[k] = fast_go && fast_index == 2'(k);
    end
  end

  // ----------------------------------------------------------------
  // Chain state update
  // ----------------------------------------------------------------

  logic [1:0][CHAINS-1:0] start_hit;
  logic [1:0][CHAINS-1:0] written_hit;
  logic [3:0]             step_after;

  // A dependent job carries the step of its chain
  assign step_after = job_tag.hash_address + 4'd1;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < CHAINS; i++) begin
        start_hit[c][i]   = job_valid && job_tag.context_id == 1'(c) && job_tag.chain == 7'(i);
        written_hit[c][i] = result_written && written_tag.context_id == 1'(c)
                            && written_tag.chain == 7'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= '0;
      key_issued  <= '0;
      key_back    <= '0;
      f1_back     <= '0;
      mask_issued <= '0;
      mask_back   <= '0;
      x_back      <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < CHAINS; i++) begin
          if (start_valid && start_context == 1'(c)) begin
            step[c][i]        <= first_step[c][i];
            key_issued[c][i]  <= 1'b0;
            key_back[c][i]    <= 1'b0;
            f1_back[c][i]     <= 1'b0;
            mask_issued[c][i] <= 1'b0;
            mask_back[c][i]   <= 1'b0;
            x_back[c][i]      <= context_op[c] == OP_VERIFY;
          end else begin
            if (start_hit[c][i]) begin
              case (job_tag.job_type)
                JOB_KEY: begin
                  key_issued[c][i] <= 1'b1;
                end
                JOB_MASK: begin
                  mask_issued[c][i] <= 1'b1;
                end
                JOB_F1: begin
                  key_back[c][i] <= 1'b0;
                end
                JOB_F2: begin
                  step[c][i]        <= step_after;
                  key_issued[c][i]  <= 1'b0;
                  key_back[c][i]    <= 1'b0;
                  f1_back[c][i]     <= 1'b0;
                  mask_issued[c][i] <= 1'b0;
                  mask_back[c][i]   <= 1'b0;
                  x_back[c][i]      <= 1'b0;
                end
                default: begin
                end
              endcase
            end
            if (written_hit[c][i]) begin
              case (written_tag.job_type)
                JOB_KEY: begin
                  key_back[c][i] <= 1'b1;
                end
                JOB_F1: begin
                  f1_back[c][i] <= 1'b1;
                end
                JOB_MASK: begin
                  mask_back[c][i] <= 1'b1;
                end
                JOB_F2, JOB_SECRET: begin
                  x_back[c][i] <= 1'b1;
                end
                default: begin
                end
              endcase
            end
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Context state update
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= '0;
      pub_issued  <= '0;
      sk_issued   <= '0;
      pub_ready   <= '0;
      sk_ready    <= '0;
      secret_next <= '0;
      level       <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (start_valid && start_context == 1'(c)) begin
          active[c]     <= 1'b1;
          pub_issued[c] <= 1'b0;
          sk_issued[c]  <= 1'b0;
          pub_ready[c]  <= 1'b0;
          sk_ready[c]   <= 1'b0;
          level[c]      <= 4'd0;
          if (context_op[c] == OP_VERIFY) begin
            secret_next[c] <= 7'(CHAINS);
          end else begin
            secret_next[c] <= 7'd0;
          end
        end else begin
          if (context_free && older_context == 1'(c)) begin
            active[c] <= 1'b0;
          end
          if (job_valid && job_tag.context_id == 1'(c)) begin
            case (job_tag.job_type)
              JOB_SEED_PUB: begin
                pub_issued[c] <= 1'b1;
              end
              JOB_SEED_SK: begin
                sk_issued[c] <= 1'b1;
              end
              JOB_SECRET: begin
                secret_next[c] <= secret_next[c] + 7'd1;
              end
              default: begin
              end
            endcase
          end
          if (result_written && written_tag.context_id == 1'(c)) begin
            if (written_tag.job_type == JOB_SEED_PUB) begin
              pub_ready[c] <= 1'b1;
            end
            if (written_tag.job_type == JOB_SEED_SK) begin
              sk_ready[c] <= 1'b1;
            end
          end
          if (active[c] && !(|at_level[c]) && level[c] != 4'd15) begin
            level[c] <= level[c] + 4'd1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------

  // Both counts are formed ahead, so the late start only selects one
  logic [CLUSTERS-1:0][5:0] occupancy_plus;
  logic [CLUSTERS-1:0][5:0] occupancy_minus;

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      occupancy_minus[k] = occupancy[k] - {5'd0, slot_returned[k]};
      occupancy_plus[k]  = occupancy[k] + {5'd0, ~slot_returned[k]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_returned   <= '0;
      buffer_returned <= '0;
      occupancy       <= '0;
      buffer_credit   <= '1;
    end else begin
      slot_returned   <= disp_credit;
      buffer_returned <= disp_buffer_credit;
      for (int k = 0; k < CLUSTERS; k++) begin
        if (job_valid && job_cluster == 2'(k)) begin
          occupancy[k]     <= occupancy_plus[k];
          buffer_credit[k] <= 1'b0;
        end else begin
          occupancy[k] <= occupancy_minus[k];
          if (buffer_returned[k]) begin
            buffer_credit[k] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
