// ------------------------------------------------------------------
// hbs_netlist_keygen_tb.sv   workload run with cluster port monitor
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module hbs_netlist_keygen_tb;

  import hbs_pkg::*;

  localparam int MAX_CYCLES = 120000;
  localparam int JOB_CYCLE  = 68;

  // The top-level bench drives the ports, checks every chain end against
  // the vectors and counts the key generation cycles
  hbs_tb bench ();

  // ----------------------------------------------------------------
  // Probes
  // ----------------------------------------------------------------

  wire                       clk       = bench.clk;
  wire                       rst_n     = bench.rst_n;
  wire                       job_ready = bench.job_ready;
  wire                       end_valid = bench.end_valid;
  wire                       end_last  = bench.end_last;
  wire                       end_ready = bench.end_ready;
  wire [63:0]                end_data  = bench.end_data;

  logic [CLUSTERS-1:0]       ret_valid;
  logic [CLUSTERS-1:0][15:0] ret_tag;
  logic [CLUSTERS-1:0]       disp_valid;
  logic [CLUSTERS-1:0][15:0] disp_tag;
  logic [CLUSTERS-1:0]       disp_credit;

  assign ret_valid   = {bench.dut.u_cluster3.ret_valid, bench.dut.u_cluster2.ret_valid,
                        bench.dut.u_cluster1.ret_valid, bench.dut.u_cluster0.ret_valid};
  assign ret_tag     = {bench.dut.u_cluster3.ret_tag, bench.dut.u_cluster2.ret_tag,
                        bench.dut.u_cluster1.ret_tag, bench.dut.u_cluster0.ret_tag};
  assign disp_valid  = {bench.dut.u_cluster3.disp_valid, bench.dut.u_cluster2.disp_valid,
                        bench.dut.u_cluster1.disp_valid, bench.dut.u_cluster0.disp_valid};
  assign disp_tag    = {bench.dut.u_cluster3.disp_tag, bench.dut.u_cluster2.disp_tag,
                        bench.dut.u_cluster1.disp_tag, bench.dut.u_cluster0.disp_tag};
  assign disp_credit = {bench.dut.u_cluster3.disp_credit, bench.dut.u_cluster2.disp_credit,
                        bench.dut.u_cluster1.disp_credit, bench.dut.u_cluster0.disp_credit};

  // ----------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------

  bit     reset_seen = 1'b0;
  int     cycle      = 0;
  int     errors     = 0;
  int     unknowns   = 0;
  int     end_beats  = 0;

  int     returns_at [MAX_CYCLES];
  int     beats_at   [MAX_CYCLES];
  int     outputs_at [MAX_CYCLES];
  int     backlog_at [CLUSTERS][MAX_CYCLES];

  int     return_cycle [int];
  int     result_cycles [CLUSTERS][$];
  int     results [CLUSTERS];
  int     backlog [CLUSTERS];
  int     beat_count [CLUSTERS];
  int     job_tag [CLUSTERS];

  bit     verify_context [2];
  bit     stepped [2][CHAINS];
  int     context_order [$];

  // Cases: 0 the previous chain value, 1 MASK, 2 F1
  string  case_name [3] = '{"f2_last", "mask_last", "f1_last"};
  int     jobs_seen [3];
  int     jobs_free [3];
  int     free_min [3];
  int     free_max [3];
  int     any_min [3];
  int     any_max [3];
  int     held_jobs [3];
  int     held_max [3];

  function automatic int tag_key(int context_id, int job_type, int chain, int hash);
    return (context_id << 14) | (job_type << 11) | (chain << 4) | hash;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("MONITOR ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ----------------------------------------------------------------
  // Job start of a context
  // ----------------------------------------------------------------

  function automatic void start_context(int tag);
    int context_id;
    int stale [$];
    context_id = (tag >> 15) & 1;
    case ((tag >> 12) & 7)
      JOB_SEED_PUB: begin
        foreach (return_cycle[key])
          if ((key >> 14) == context_id)
            stale.push_back(key);
        foreach (stale[k])
          return_cycle.delete(stale[k]);
        for (int chain = 0; chain < CHAINS; chain++)
          stepped[context_id][chain] = 1'b0;
        verify_context[context_id] = 1'b1;
        context_order.push_back(context_id);
      end
      JOB_SEED_SK: verify_context[context_id] = 1'b0;
      default: begin
      end
    endcase
  endfunction

  // ----------------------------------------------------------------
  // F2 turnaround
  // ----------------------------------------------------------------

  // Port cycles from the ret_valid of the last input to the sixth beat of
  // the F2, judged only when no other result, dispatch or output beat can
  // have delayed it (Pastorale-HBS tests and measurement runs, section 3.1).
  // A job of the younger context is also held while its cluster's queue
  // holds LANES jobs or more, by the scheduling rule, so such a job counts
  // as contended too.
  function automatic void finish_f2(int tag, int cluster, int sixth_beat);
    int context_id;
    int chain;
    int hash;
    int chain_key;
    int inputs [3];
    int last;
    int kind;
    int port_cycles;
    int others;
    bit queue_held;

    context_id = (tag >> 15) & 1;
    chain      = (tag >> 5) & 127;
    hash       = (tag >> 1) & 15;

    chain_key = (hash == 0) ? tag_key(context_id, JOB_SECRET, chain, 0) : tag_key(context_id, JOB_F2, chain, hash - 1);
    inputs[0] = return_cycle.exists(chain_key) ? return_cycle[chain_key] : -1;
    inputs[1] = return_cycle.exists(tag_key(context_id, JOB_MASK, chain, hash)) ? return_cycle[tag_key(context_id, JOB_MASK, chain, hash)] : -1;
    inputs[2] = return_cycle.exists(tag_key(context_id, JOB_F1, chain, hash)) ? return_cycle[tag_key(context_id, JOB_F1, chain, hash)] : -1;

    if (inputs[0] < 0 && verify_context[context_id] && !stepped[context_id][chain])
      inputs[0] = 0;
    stepped[context_id][chain] = 1'b1;

    if (inputs[0] < 0 || inputs[1] < 0 || inputs[2] < 0) begin
      fail($sformatf("F2 context %0d chain %0d step %0d dispatched before its inputs returned (%0d %0d %0d)",
                     context_id, chain, hash, inputs[0], inputs[1], inputs[2]));
      return;
    end

    kind = 0;
    for (int k = 1; k < 3; k++)
      if (inputs[k] > inputs[kind])
        kind = k;
    last        = inputs[kind];
    port_cycles = sixth_beat - last;

    others = -1;
    for (int t = last - 6; t <= last + 2; t++)
      if (t >= 0)
        others += returns_at[t];
    for (int t = last - 6; t <= sixth_beat - 4; t++)
      if (t >= 0)
        others += beats_at[t] + outputs_at[t];
    others -= 2;

    queue_held = 1'b0;
    if (context_order.size() > 1 && context_order[0] != context_id)
      for (int t = last; t < sixth_beat - 5; t++)
        if (t >= 0 && backlog_at[cluster][t] >= LANES)
          queue_held = 1'b1;

    jobs_seen[kind]++;
    any_min[kind] = (jobs_seen[kind] == 1 || port_cycles < any_min[kind]) ? port_cycles : any_min[kind];
    any_max[kind] = (port_cycles > any_max[kind]) ? port_cycles : any_max[kind];
    if (others == 0 && queue_held) begin
      held_jobs[kind]++;
      held_max[kind] = (port_cycles > held_max[kind]) ? port_cycles : held_max[kind];
    end else if (others == 0) begin
      jobs_free[kind]++;
      free_min[kind] = (jobs_free[kind] == 1 || port_cycles < free_min[kind]) ? port_cycles : free_min[kind];
      free_max[kind] = (port_cycles > free_max[kind]) ? port_cycles : free_max[kind];
    end
  endfunction

  // ----------------------------------------------------------------
  // Port monitor
  // ----------------------------------------------------------------

  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  // The bench asserts both resets at 0.2 ns. Registers must still be
  // unknown before that, or the run did not start from reset.
  bit start_unknown = 1'b0;

  initial begin
    #0.1;
    start_unknown = $isunknown(job_ready);
  end

  // Every chain-end output must be known from the first edge in reset on,
  // since the output registers clear asynchronously
  always @(negedge clk) begin
    if (reset_seen && $isunknown({job_ready, end_valid, end_last, end_data})) begin
      unknowns++;
      if (unknowns <= 5)
        $display("MONITOR ERROR %0.3f ns: unknown output, job_ready %b end_valid %b end_last %b end_data %h",
                 $realtime, job_ready, end_valid, end_last, end_data);
    end
  end

  always @(negedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      if (cycle >= MAX_CYCLES) begin
        if (cycle == MAX_CYCLES)
          fail($sformatf("run longer than %0d cycles, records stop", MAX_CYCLES));
      end else begin
        for (int c = 0; c < CLUSTERS; c++) begin
          if (ret_valid[c] === 1'b1) begin
            returns_at[cycle]++;
            results[c]++;
            return_cycle[int'(ret_tag[c]) >> 1] = cycle;
            result_cycles[c].push_back(cycle);
          end

          if (disp_credit[c] === 1'b1)
            backlog[c]--;

          if (disp_valid[c] === 1'b1) begin
            beats_at[cycle]++;
            if (beat_count[c] == 0) begin
              job_tag[c] = int'(disp_tag[c]);
              backlog[c]++;
              start_context(job_tag[c]);
            end
            beat_count[c]++;
            if (beat_count[c] == 6) begin
              beat_count[c] = 0;
              if (((job_tag[c] >> 12) & 7) == JOB_F2)
                finish_f2(job_tag[c], c, cycle);
            end
          end else if (beat_count[c] != 0) begin
            fail($sformatf("cluster %0d: dispatch beats not in consecutive cycles", c));
            beat_count[c] = 0;
          end

          backlog_at[c][cycle] = backlog[c];
        end
        if (end_valid === 1'b1)
          outputs_at[cycle]++;
        if (end_valid === 1'b1 && end_ready === 1'b1) begin
          end_beats++;
          if (end_last === 1'b1 && context_order.size() > 0)
            void'(context_order.pop_front());
        end
      end
      cycle++;
    end
  end

  // ----------------------------------------------------------------
  // Lane interval
  // ----------------------------------------------------------------

  // Every LANES-th result of a cluster comes from one lane. An interval
  // counts when the cluster held LANES or more unread jobs from one job
  // time before its first result to its second.
  int interval_count = 0;
  int interval_min   = 0;
  int interval_max   = 0;
  int interval_other = 0;

  function automatic void lane_intervals();
    int  first;
    int  second;
    int  low;
    bit  saturated;

    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = LANES; k < result_cycles[c].size(); k++) begin
        first  = result_cycles[c][k - LANES];
        second = result_cycles[c][k];
        low    = (first >= JOB_CYCLE) ? first - JOB_CYCLE : 0;
        saturated = 1'b1;
        for (int t = low; t <= second; t++)
          if (backlog_at[c][t] < LANES)
            saturated = 1'b0;
        if (saturated) begin
          interval_count++;
          interval_min = (interval_count == 1 || second - first < interval_min) ? second - first : interval_min;
          interval_max = (second - first > interval_max) ? second - first : interval_max;
          if (second - first != JOB_CYCLE)
            interval_other++;
        end
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Figures
  // ----------------------------------------------------------------

  final begin
    lane_intervals();
    for (int k = 0; k < 3; k++) begin
      $display("FIGURE turnaround_%s_jobs %0d", case_name[k], jobs_seen[k]);
      $display("FIGURE turnaround_%s_free %0d", case_name[k], jobs_free[k]);
      if (jobs_seen[k] > 0) begin
        $display("FIGURE turnaround_%s_any_min %0d", case_name[k], any_min[k]);
        $display("FIGURE turnaround_%s_any_max %0d", case_name[k], any_max[k]);
      end
      if (jobs_free[k] > 0) begin
        $display("FIGURE turnaround_%s_free_min %0d", case_name[k], free_min[k]);
        $display("FIGURE turnaround_%s_free_max %0d", case_name[k], free_max[k]);
      end
      $display("FIGURE turnaround_%s_queue_held %0d", case_name[k], held_jobs[k]);
      if (held_jobs[k] > 0)
        $display("FIGURE turnaround_%s_queue_held_max %0d", case_name[k], held_max[k]);
    end
    for (int c = 0; c < CLUSTERS; c++)
      $display("FIGURE results_cluster%0d %0d", c, results[c]);
    $display("FIGURE lane_intervals %0d", interval_count);
    $display("FIGURE lane_interval_min %0d", interval_min);
    $display("FIGURE lane_interval_max %0d", interval_max);
    $display("FIGURE lane_interval_other %0d", interval_other);
    $display("FIGURE end_beats %0d", end_beats);
    $display("FIGURE unknown_at_start %0d", start_unknown);
    $display("FIGURE unknown_cycles %0d", unknowns);
    $display("FIGURE monitor_errors %0d", errors);
    $display("FIGURE monitor_cycles %0d", cycle);
  end

endmodule
