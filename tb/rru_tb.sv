`timescale 1ns/1ps

module rru_tb;
  import rru_pkg::*;
  import rru_model_pkg::*;

  // CLOCK
  real  period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN
  logic                     rst_n = 1'b0;
  logic                     scan_en = 1'b0;
  logic [15:0]              scan_in = '0;
  logic [15:0]              scan_out;
  logic [NUM_CH-1:0]        req_valid = '0;
  logic [NUM_CH-1:0]        req_ready;
  logic [NUM_CH*REQ_W-1:0]  req_data = '0;
  logic [NUM_CH-1:0]        ret_valid = '0;
  logic [NUM_CH*TAG_W-1:0]  ret_tag = '0;
  logic [511:0]             pt_in = '0;
  logic [511:0]             pt_out;
  logic [NUM_CH-1:0]        xreq_valid;
  logic [NUM_CH*XREQ_W-1:0] xreq_data;
  logic [NUM_CH-1:0]        ref_valid;
  logic [NUM_CH*REF_W-1:0]  ref_data;
  logic                     mig_out_valid;
  logic                     mig_out_ready = 1'b0;
  logic [MIG_CMD_W-1:0]     mig_out_cmd;
  logic [MIG_DATA_W-1:0]    mig_out_data;
  logic                     mig_in_valid = 1'b0;
  logic [MIG_TAG_W-1:0]     mig_in_tag = '0;
  logic [MIG_DATA_W-1:0]    mig_in_data = '0;

  rru_top dut (
    .clk, .rst_n, .scan_en, .scan_in, .scan_out,
    .req_valid, .req_ready, .req_data, .ret_valid, .ret_tag,
    .pt_in, .pt_out,
    .xreq_valid, .xreq_data,
    .ref_valid, .ref_data,
    .mig_out_valid, .mig_out_ready, .mig_out_cmd, .mig_out_data,
    .mig_in_valid, .mig_in_tag, .mig_in_data
  );

  // BENCH STATE
  localparam int GEN_NONE = 0, GEN_ROTATE = 1, GEN_RANDOM = 2;

  rru_model         model;
  rru_refresh_check rchk[NUM_CH];
  rru_req           sendq[NUM_CH][$];   // waiting to be presented
  rru_req           drv[NUM_CH];        // on the port now
  rru_req           sb[NUM_CH][$];      // accepted, xreq not yet seen
  rru_req           retq[NUM_CH][$];    // xreq seen, not retired
  rru_req           ret_drv[NUM_CH];    // retire on the port now
  bit [11:0]        stale_tags[NUM_CH][$];
  bit [11:0]        discarded_tags[NUM_CH][$];
  bit               stale_drv[NUM_CH];
  bit               tag_busy[NUM_CH][4096];
  int               tag_next[NUM_CH];
  longint           last_grant[NUM_CH];
  int unsigned      next_id = 1;

  string            test_name = "workload";
  int unsigned      seed_value = 1;
  longint           watchdog_edges = 40000;

  // knobs of the current test
  int               gen_mode = GEN_NONE;
  int               ret_min = 20, ret_max = 20;
  int               steady_n = 0;            // retire at acceptance plus this, when nonzero
  int               mig_ready_pct = 100;
  int               remap_pct = 25;
  longint           skip7_edge = -1;
  longint           stuck_limit = 600;
  bit               rst_req = 1'b1;
  bit               all_valid_at_reset;

  // reset and opening
  bit               in_reset = 1'b1;
  bit               reset_seen = 1'b0;
  longint           reset_first = -1;
  longint           high_first = -1;
  longint           port0_open = -1;
  longint           enable_accept = -1;
  longint           port_open[NUM_CH];
  bit               first_cycle_check;
  int               first_cycle_hits;

  // rows that random traffic migrates and keeps busy, {channel, DRAM bank, row}
  bit [22:0]        hot_keys[$];

  // rows of the traffic generators by channel and DRAM bank, settled at the xreq of their ACTIVATE or PRECHARGE
  localparam int ROW_CLOSED = 0, ROW_OPENING = 1, ROW_OPEN = 2, ROW_CLOSING = 3;
  int               gen_state[NUM_CH][32];
  bit [14:0]        gen_open_row[NUM_CH][32];
  bit               quiet[NUM_CH][32];        // pairs whose rows the test opens itself

  // what the host knows of each bank's migration
  bit               copied_seen[NUM_BANKS];   // the last STATUS showed COPIED
  bit               host_mapped[NUM_BANKS];   // a COMMIT sent after COPIED was accepted
  bit [22:0]        host_row[NUM_BANKS];
  bit [14:0]        host_spare[NUM_BANKS];

  // requests sent before a reset that the data path executes after it
  rru_req           late_exec[$];

  // remapped rows per port and remap bank, {DRAM bank, row}
  bit [19:0]        remap_rows[NUM_CH*NUM_BANKS][$];

  // figures
  longint           win_start = -1, win_end = -1;
  longint           win_xreqs = 0;
  longint           lat_min = 1000, lat_max = 0;
  bit               pair_seen[NUM_CH][NUM_BANKS];
  longint           pair_min[NUM_CH][NUM_BANKS], pair_max[NUM_CH][NUM_BANKS];
  longint           lat9_from = -1, lat9_to = -1;
  bit [22:0]        lat9_skip_key[$];
  int               lat9_count, lat_over9;

  // migration bus history
  logic             mo_valid_prev = 1'b0;
  logic [32:0]      mo_cmd_prev;
  logic [127:0]     mo_data_prev;
  bit               mo_took_prev;
  bit               mi_drv = 1'b0;

  // refresh and pass-through history
  localparam int HIST = 64;
  localparam int REF_DELAY = 16;
  bit               h_rst[HIST];
  bit [7:0]         h_refv[HIST];
  bit [47:0]        h_refd[HIST];
  bit               ref_prev_rst = 1'b0;
  int               rf_forwarded = 0;
  logic [511:0]     pt_prev;
  longint           pt_checks = 0;

  // MONITOR AND DRIVERS, ONCE AN EDGE
  always @(posedge clk) begin
    edge_now = edge_now + 1;
    sample(edge_now);
    drive(edge_now);
  end

  function automatic bit [57:0] xreq_of(int c);
    return xreq_data[c*XREQ_W +: XREQ_W];
  endfunction

  function automatic void sample(longint e);
    bit rst = rst_n;

    h_rst[e % HIST] = rst;
    data_path_late(e);
    h_refv[e % HIST] = ref_valid;
    h_refd[e % HIST] = ref_data;

    // pass-through, which has no reset
    if (e > 2) begin
      check(pt_out === pt_prev, "passthrough_one_stage", $sformatf("pt_out at %0d differs from pt_in at %0d", e, e - 1));
      pt_checks++;
    end
    pt_prev = pt_in;

    if (!rst) begin
      if (!in_reset || reset_first < 0) begin
        // The first edge of a reset: what is on xreq now left before the reset acted.
        if (reset_seen) take_xreqs(e);
        all_valid_at_reset = req_valid == '1;
        unit_reset(e);
      end else begin
        check(req_ready == '0 && xreq_valid == '0 && ref_valid == '0 && mig_out_valid == 1'b0,
              "outputs_low_in_reset",
              $sformatf("ready %b xreq %b ref %b mig %b during reset", req_ready, xreq_valid, ref_valid, mig_out_valid));
      end
      in_reset = 1;
      if (mi_drv) model.answer_sent(e);
      mo_valid_prev = 0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        high_first = e;
      end
      if (reset_seen) begin
        check(!$isunknown({req_ready, xreq_valid, ref_valid, mig_out_valid}), "outputs_known",
              $sformatf("unknown control output at %0d", e));
        take_mig_out(e);
        take_xreqs(e);
        take_retires(e);
        if (mi_drv) model.answer_sent(e);
        take_accepts(e);
        port_checks(e);
        stuck_check(e);
      end
    end
    refresh_follow(e);
  endfunction

  function automatic void data_path_late(longint e);
    for (int i = late_exec.size() - 1; i >= 0; i--)
      if (late_exec[i].exec_at <= e) begin
        model.execute(late_exec[i]);
        late_exec.delete(i);
      end
  endfunction

  function automatic void unit_reset(longint e);
    reset_first = e;
    reset_seen = 1;
    port0_open = -1;
    enable_accept = -1;
    for (int c = 0; c < NUM_CH; c++) begin
      port_open[c] = -1;
      discarded_tags[c].delete();
      // Requests without an xreq are lost, so only those that left are retired after the reset.
      foreach (retq[c][i]) discarded_tags[c].push_back(retq[c][i].tag());
      foreach (sb[c][i]) sb[c][i].discarded = 1;
      sb[c].delete();
      // the sequencer still executes what it was given
      foreach (retq[c][i])
        if (retq[c][i].exec_at > e) late_exec.push_back(retq[c][i]);
        else model.execute(retq[c][i]);
      retq[c].delete();
      ret_drv[c] = null;
      stale_drv[c] = 0;
      for (int t = 0; t < 4096; t++) tag_busy[c][t] = 0;
      last_grant[c] = -100;
    end
    // tags of requests still waiting at the ports stay in use
    for (int c = 0; c < NUM_CH; c++) begin
      if (drv[c] != null && !drv[c].is_cfg()) tag_busy[c][drv[c].tag()] = 1;
      foreach (sendq[c][i]) if (!sendq[c][i].is_cfg()) tag_busy[c][sendq[c][i].tag()] = 1;
    end
    // A reset closes every row; the generators' requests still at the ports open or close theirs afterwards.
    foreach (gen_state[c, d]) gen_state[c][d] = ROW_CLOSED;
    for (int c = 0; c < NUM_CH; c++) begin
      if (drv[c] != null) row_queued(drv[c]);
      foreach (sendq[c][i]) row_queued(sendq[c][i]);
    end
    foreach (copied_seen[k]) copied_seen[k] = 0;
    model.clear();
  endfunction

  function automatic void row_queued(rru_req q);
    if (!q.gen_row) return;
    gen_state[q.port][q.dbank()] = q.op() == 3'd2 ? ROW_OPENING : ROW_CLOSING;
    if (q.op() == 3'd2) gen_open_row[q.port][q.dbank()] = q.row();
  endfunction

  // MIGRATION BUS OUT
  function automatic void take_mig_out(longint e);
    if (mo_valid_prev && !mo_took_prev) begin
      check(mig_out_valid === 1'b1 && mig_out_cmd === mo_cmd_prev && mig_out_data === mo_data_prev,
            "mig_out_held_until_taken", $sformatf("mig_out changed before its transfer at %0d", e));
    end
    mo_took_prev = mig_out_valid && mig_out_ready;
    mo_valid_prev = mig_out_valid;
    mo_cmd_prev = mig_out_cmd;
    mo_data_prev = mig_out_data;
    if (mig_out_valid && mig_out_ready) model.mig_out(mig_out_cmd, mig_out_data, e);
  endfunction

  // TRANSLATED REQUESTS
  function automatic void take_xreqs(longint e);
    for (int c = 0; c < NUM_CH; c++) begin
      if (xreq_valid[c] !== 1'b1) continue;
      if (e >= win_start && e < win_end) win_xreqs++;
      if (sb[c].size() == 0) begin
        fail("xreq_matches_request", $sformatf("xreq on channel %0d at %0d with no request waiting: {%s}", c, e, show_x(xreq_of(c))));
        continue;
      end
      begin
        rru_req q = sb[c].pop_front();
        longint g = e - GRANT_TO_X;
        q.xreq_edge = e;
        q.got = xreq_of(c);
        check(e - q.accept_edge >= 9, "latency_at_least_9",
              $sformatf("port %0d xreq at %0d for a request accepted at %0d", c, e, q.accept_edge));
        q.grant_edge = g;
        model.grant(q, g, last_grant[c]);
        last_grant[c] = g;
        note_latency(q);
        host_sees(q, e);
        if (q.gen_row) row_settled(q);
        if (q.nc()) schedule_retire(q, e);
      end
    end
  endfunction

  function automatic void row_settled(rru_req q);
    int       c = q.port;
    bit [4:0] d = q.dbank();
    if (q.op() == 3'd2) gen_state[c][d] = q.got[0] ? ROW_CLOSED : ROW_OPEN;
    else gen_state[c][d] = q.got[0] ? ROW_OPEN : ROW_CLOSED;
  endfunction

  function automatic void host_sees(rru_req q, longint e);
    int k = q.bank;
    if (q.nc() && q.op() == 3'd3)
      foreach (retq[q.port][i])
        if (retq[q.port][i].retire_hold && retq[q.port][i].op() == 3'd2 && retq[q.port][i].key() == q.key())
          retq[q.port][i].retire_hold = 0;
    if (!q.is_cfg() || q.port != 0 || q.got[0]) return;
    if (q.cmd() == 3'd4) copied_seen[k] = q.got[49:47] == 3'(ST_COPIED);
    if (q.cmd() == 3'd2) begin
      host_row[k] = {q.data[30:28], q.data[27:23], q.data[22:8]};
      host_spare[k] = q.got[49:35];
      host_mapped[k] = 0;
      copied_seen[k] = 0;
    end
  endfunction

  function automatic void note_latency(rru_req q);
    longint lat = q.xreq_edge - q.accept_edge;
    if (q.accept_edge >= win_start && q.accept_edge < win_end) begin
      if (lat < lat_min) lat_min = lat;
      if (lat > lat_max) lat_max = lat;
      if (!pair_seen[q.port][q.bank] || lat < pair_min[q.port][q.bank]) pair_min[q.port][q.bank] = lat;
      if (!pair_seen[q.port][q.bank] || lat > pair_max[q.port][q.bank]) pair_max[q.port][q.bank] = lat;
      pair_seen[q.port][q.bank] = 1;
    end
    if (q.accept_edge >= lat9_from && q.accept_edge <= lat9_to) begin
      bit skip = 0;
      foreach (lat9_skip_key[i]) if (q.key() == lat9_skip_key[i]) skip = 1;
      if (!skip) begin
        lat9_count++;
        if (lat != 9) begin
          lat_over9++;
          fail("commit_full_rate_latency9", $sformatf("port %0d request accepted %0d left after %0d edges", q.port, q.accept_edge, lat));
        end
      end
    end
  endfunction

  function automatic void schedule_retire(rru_req q, longint x);
    int d = q.retire_delay >= 0 ? q.retire_delay : range(ret_min, ret_max);
    q.retire_due = x + (d < 1 ? 1 : d);
    if (steady_n > 0 && q.accept_edge + steady_n > x) q.retire_due = q.accept_edge + steady_n;
    retq[q.port].push_back(q);
  endfunction

  // RETIRES
  function automatic void take_retires(longint e);
    for (int c = 0; c < NUM_CH; c++) begin
      if (ret_drv[c] != null) begin
        rru_req q = ret_drv[c];
        foreach (retq[c][i]) if (retq[c][i] == q) begin retq[c].delete(i); break; end
        model.retire(q, e);
        tag_busy[c][q.tag()] = 0;
      end
    end
  endfunction

  // ACCEPTANCES
  function automatic void take_accepts(longint e);
    for (int c = 0; c < NUM_CH; c++) begin
      if (req_ready[c] === 1'b1 && port_open[c] < 0) port_open[c] = e;
      if (drv[c] == null || req_valid[c] !== 1'b1 || req_ready[c] !== 1'b1) continue;
      begin
        rru_req q = drv[c];
        drv[c] = null;
        q.accept_edge = e;
        q.bank = q.route();
        sb[c].push_back(q);
        if (first_cycle_check && port_open[c] == e) first_cycle_hits++;
        if (c == 0 && q.is_cfg() && q.cmd() == 3'd6 && enable_accept < 0) enable_accept = e;
        if (c == 0 && q.is_cfg()) host_rules(q);
        if (q.reset_on_accept) rst_req = 1;
      end
    end
  endfunction

  // The host's own rules, checked on the stimulus as it is accepted
  function automatic void host_rules(rru_req q);
    if (q.cmd() == 3'd3) begin
      if (!q.probe)
        check(q.after_copied, "host_commit_after_copied",
              $sformatf("%s for bank %0d sent with no STATUS showing COPIED", q.label, q.bank));
      if (q.after_copied) host_mapped[q.bank] = 1;
    end
    if (q.cmd() == 3'd2)
      check(late_exec.size() == 0 && !model.stale_pending(), "host_migrate_after_reset_work",
            $sformatf("%s accepted with %0d requests unexecuted and answers pending %0b from before a reset",
                      q.label, late_exec.size(), model.stale_pending()));
  endfunction

  // OPENING AFTER RESET AND ENABLE
  function automatic void port_checks(longint e);
    if (port0_open < 0) begin
      if (req_ready[0] === 1'b1) begin
        port0_open = e;
        check(e <= high_first + SWEEP_LIMIT, "sweep_within_limit",
              $sformatf("port 0 opened %0d edges after reset", e - high_first));
      end else if (e == high_first + SWEEP_LIMIT + 1)
        fail("sweep_within_limit", "port 0 still closed 300 edges after reset");
    end
    if (enable_accept < 0 || e <= enable_accept)
      check(req_ready[7:1] == '0, "ports_closed_before_enable", $sformatf("req_ready %b before ENABLE", req_ready));
    if (port0_open < 0)
      check(req_ready == '0, "ports_closed_in_sweep", $sformatf("req_ready %b during the table sweep", req_ready));
    if (enable_accept >= 0 && e == enable_accept + OPEN_LIMIT)
      check(req_ready[7:1] == '1, "ports_open_after_enable",
            $sformatf("req_ready %b four edges after the ENABLE", req_ready));
  endfunction

  function automatic void stuck_check(longint e);
    for (int c = 0; c < NUM_CH; c++)
      if (sb[c].size() > 0 && e - sb[c][0].accept_edge > stuck_limit) begin
        fail("request_leaves", $sformatf("port %0d request %0s accepted %0d never left", c, sb[c][0].label, sb[c][0].accept_edge));
        sb[c][0].discarded = 1;
        void'(sb[c].pop_front());
      end
  endfunction

  // REFRESH, FOLLOWED SOME EDGES LATE SO THAT REFRESH SETTINGS ARE KNOWN
  function automatic void refresh_follow(longint e);
    longint t = e - REF_DELAY;
    while (rf_forwarded < model.rf_grant.size()) begin
      foreach (rchk[c]) rchk[c].add_setting(model.rf_grant[rf_forwarded], model.rf_en[rf_forwarded],
                                            model.rf_std[rf_forwarded], model.rf_rel[rf_forwarded],
                                            model.rf_mask_form[rf_forwarded], model.rf_mask[rf_forwarded]);
      rf_forwarded++;
    end
    if (t < 2) return;
    if (!h_rst[t % HIST]) begin
      if (!ref_prev_rst && reset_seen) begin
        check(h_refv[t % HIST] == '0, "refresh_low_in_reset", $sformatf("ref_valid %b in reset at %0d", h_refv[t % HIST], t));
      end
      foreach (rchk[c]) rchk[c].live = 0;
      ref_prev_rst = 0;
    end else begin
      if (!ref_prev_rst && reset_seen) foreach (rchk[c]) rchk[c].restart(t);
      ref_prev_rst = 1;
      foreach (rchk[c]) rchk[c].step(t, h_refv[t % HIST][c], h_refd[t % HIST][c*REF_W +: REF_W]);
    end
  endfunction

  // DRIVERS
  function automatic void drive(longint e);
    longint           n = e + 1;
    logic [NUM_CH-1:0] v = '0;
    logic [NUM_CH*REQ_W-1:0] d = '0;
    logic [NUM_CH-1:0] rv = '0;
    logic [NUM_CH*TAG_W-1:0] rt = '0;
    bit [9:0]         mtag;
    bit [127:0]       mdata;

    for (int c = 0; c < NUM_CH; c++) begin
      if (drv[c] == null) drv[c] = next_request(c, n);
      if (drv[c] != null) begin
        v[c] = 1'b1;
        d[c*REQ_W +: REQ_W] = drv[c].data;
      end
    end

    // one retire per channel and edge, none in reset
    for (int c = 0; c < NUM_CH; c++) begin
      ret_drv[c] = null;
      stale_drv[c] = 0;
      if (rst_req || in_reset) continue;
      if (stale_tags[c].size() > 0 && !tag_busy[c][stale_tags[c][0]]) begin
        rv[c] = 1'b1;
        rt[c*TAG_W +: TAG_W] = stale_tags[c].pop_front();
        stale_drv[c] = 1;
        continue;
      end
      begin
        int     pick = -1;
        longint best = NEVER;
        foreach (retq[c][i])
          if (!retq[c][i].retire_hold && retq[c][i].retire_due <= n && retq[c][i].retire_due < best) begin
            best = retq[c][i].retire_due; pick = i;
          end
        if (pick >= 0) begin
          ret_drv[c] = retq[c][pick];
          rv[c] = 1'b1;
          rt[c*TAG_W +: TAG_W] = ret_drv[c].tag();
        end
      end
    end

    mi_drv = model.next_answer(n, mtag, mdata);

    req_valid <= v;
    req_data <= d;
    ret_valid <= rv;
    ret_tag <= rt;
    mig_in_valid <= mi_drv;
    mig_in_tag <= mtag;
    mig_in_data <= mdata;
    mig_out_ready <= (mig_ready_pct >= 100) ? 1'b1 : (range(0, 99) < mig_ready_pct);
    pt_in <= {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
    rst_n <= !rst_req;
  endfunction

  // The request to present at edge n on port c
  function automatic rru_req next_request(int c, longint n);
    if (sendq[c].size() > 0) begin
      rru_req q = sendq[c][0];
      bit ready = q.not_before <= n;
      if (q.aligned && gen_mode == GEN_ROTATE) ready = ready && ((c + n) % NUM_BANKS) == q.route();
      if (c == 7 && n == skip7_edge) return null;
      if (ready) begin
        void'(sendq[c].pop_front());
        if (c == 0 && q.is_cfg() && (q.cmd() == 3'd0 || q.cmd() == 3'd3) && gen_mode == GEN_ROTATE) skip7_edge = n + 1;
        return q;
      end
      if (!q.aligned) return null;
    end
    if (gen_mode == GEN_ROTATE) begin
      // a port that fell behind gets a bubble, so the rotation stays free of conflicts
      if (c == 7 && n == skip7_edge) return null;
      if (sb[c].size() > 0 && sb[c][0].accept_edge + 9 < n) return null;
      return gen_rotate(c, n);
    end
    if (gen_mode == GEN_RANDOM) return gen_random(c);
    return null;
  endfunction

  // REQUEST MAKERS
  function automatic int alloc_tag(int c);
    for (int i = 0; i < 4096; i++) begin
      int t = (tag_next[c] + i) % 4096;
      if (!tag_busy[c][t]) begin
        tag_busy[c][t] = 1;
        tag_next[c] = (t + 1) % 4096;
        return t;
      end
    end
    fail("bench_tags", $sformatf("no free tag on channel %0d", c));
    return 0;
  endfunction

  function automatic rru_req mk(int c, bit [2:0] op, bit [4:0] db, bit [14:0] row, bit [4:0] burst, string label = "");
    rru_req q = new();
    q.id = next_id++;
    q.port = c;
    q.data = {op, db, row, burst, 12'(alloc_tag(c))};
    // spread over all 32 bits, so that every bit of a copy's data takes both values
    q.token = q.id * 32'h9E37_79B1;
    q.label = label == "" ? $sformatf("#%0d", q.id) : $sformatf("%s#%0d", label, q.id);
    q.bank = q.route();
    return q;
  endfunction

  function automatic rru_req mk_open(int c, bit [4:0] db, bit [14:0] row, string label = "open");
    rru_req q = mk(c, 3'd2, db, row, 0, label);
    q.retire_hold = 1;
    return q;
  endfunction

  function automatic rru_req mk_cfg(bit [39:0] data, int c = 0, string label = "cfg");
    rru_req q = new();
    q.id = next_id++;
    q.port = c;
    q.data = data;
    q.label = $sformatf("%s#%0d", label, q.id);
    q.bank = q.route();
    if (c == 0 && q.cmd() == 3'd3) begin
      q.after_copied = copied_seen[q.bank];
      copied_seen[q.bank] = 0;
    end
    return q;
  endfunction

  function automatic bit [2:0] pick_op(int illegal_pct);
    int r = range(0, 99);
    if (r < illegal_pct) return 3'(range(5, 7));
    r = range(0, 99);
    if (r < 50) return 3'd0;
    if (r < 84) return 3'd1;
    if (r < 92) return 3'd2;
    return 3'd3;
  endfunction

  // The generators keep one open row in each channel and DRAM bank, close only rows they opened, and leave the
  // quiet pairs alone. A draw that would break this goes out as a READ. Returns whether the request is tracked.
  function automatic bit row_rules(int c, bit [2:0] k, inout bit [2:0] op, inout bit [4:0] db, inout bit [14:0] row);
    if (op == 3'd2) begin
      if (gen_state[c][db] != ROW_CLOSED || quiet[c][db]) begin
        op = 3'd0;
        return 0;
      end
      gen_state[c][db] = ROW_OPENING;
      gen_open_row[c][db] = row;
      return 1;
    end
    if (op != 3'd3) return 0;
    for (int i = 0; i < 32; i++) begin
      bit [4:0] d = db + 5'(i);
      if (gen_state[c][d] == ROW_OPEN && !quiet[c][d] && hash_bank(3'(c), d, gen_open_row[c][d]) == k) begin
        db = d;
        row = gen_open_row[c][d];
        gen_state[c][d] = ROW_CLOSING;
        return 1;
      end
    end
    // a PRECHARGE of a DRAM bank with no open row closes nothing
    if (gen_state[c][db] != ROW_CLOSED || quiet[c][db]) op = 3'd0;
    return 0;
  endfunction

  function automatic rru_req gen_rotate(int c, longint n);
    bit [2:0]  k = 3'((c + n) % NUM_BANKS);
    bit [4:0]  db = 5'(rnd());
    bit [14:0] row = pick_row(3'(c), db, k);
    if (remap_rows[c*NUM_BANKS + k].size() > 0 && range(0, 99) < remap_pct) begin
      bit [19:0] r = remap_rows[c*NUM_BANKS + k][range(0, remap_rows[c*NUM_BANKS + k].size() - 1)];
      db = r[19:15];
      row = r[14:0];
    end
    begin
      // draw in a fixed order, since simulators order argument calls differently
      bit [2:0] op = pick_op(0);
      bit [4:0] burst = 5'(rnd());
      bit       tracked;
      rru_req   q;
      tracked = row_rules(c, k, op, db, row);
      q = mk(c, op, db, row, burst, "w");
      q.gen_row = tracked;
      return q;
    end
  endfunction

  // A hot row is opened by an ACTIVATE whose retire waits for the PRECHARGE that closes it. Its pair is quiet, so
  // only this opens or closes a row there.
  function automatic rru_req hot_request(int c, bit [22:0] h, int pick, bit [4:0] burst);
    rru_req   q;
    bit [4:0] d = h[19:15];
    if (gen_state[c][d] == ROW_CLOSED) begin
      q = mk(c, 3'd2, d, h[14:0], 0, "hotopen");
      q.retire_hold = 1;
      q.gen_row = 1;
      gen_state[c][d] = ROW_OPENING;
      gen_open_row[c][d] = h[14:0];
    end else if (pick < 20 && gen_state[c][d] == ROW_OPEN) begin
      q = mk(c, 3'd3, d, h[14:0], 0, "hotclose");
      q.gen_row = 1;
      gen_state[c][d] = ROW_CLOSING;
    end else
      q = mk(c, pick < 65 ? 3'd0 : 3'd1, d, h[14:0], burst, "hot");
    return q;
  endfunction

  // Close what the generators left open, once they have stopped
  task automatic close_gen_rows();
    foreach (gen_state[c, d])
      if (gen_state[c][d] == ROW_OPEN || gen_state[c][d] == ROW_OPENING) begin
        rru_req q = mk(c, 3'd3, 5'(d), gen_open_row[c][d], 0, "genclose");
        q.gen_row = 1;
        gen_state[c][d] = ROW_CLOSING;
        send(q);
      end
  endtask

  function automatic rru_req gen_random(int c);
    int r = range(0, 999);
    if (c == 0 && r >= 25 && r < 60 && hot_keys.size() > 0) begin
      bit [22:0] h = hot_keys[range(0, hot_keys.size() - 1)];
      bit [2:0]  k = hash_bank(h[22:20], h[19:15], h[14:0]);
      if (r < 35) return mk_cfg(cfg_migrate(h[22:20], h[19:15], h[14:0]), 0, "migrate");
      // COMMIT only behind a STATUS that showed COPIED, otherwise ask again
      if (r < 45) return copied_seen[k] ? mk_cfg(cfg_simple(3'd3, k), 0, "commit") : mk_cfg(cfg_simple(3'd4, k), 0, "status");
      return mk_cfg(cfg_free_push(k, h[22:20], h[19:15], 8'(range(100, 250))), 0, "push");
    end
    if (r >= 920) begin
      bit [22:0] mine[$];
      foreach (hot_keys[i]) if (hot_keys[i][22:20] == 3'(c)) mine.push_back(hot_keys[i]);
      if (mine.size() > 0) begin
        bit [22:0] h = mine[range(0, mine.size() - 1)];
        int        pick = range(0, 99);
        bit [4:0]  burst = 5'(rnd());
        return hot_request(c, h, pick, burst);
      end
    end
    if (c == 0 && r < 25) begin
      bit [2:0] k = 3'(rnd());
      bit [31:0] a = rnd();
      bit [31:0] b = rnd();
      if (r < 10) return mk_cfg(cfg_simple(3'd4, k), 0, "status");
      if (r < 20) return mk_cfg(cfg_table_write(k, a[7:0], a[9:8], a[13:10] == 0, b[11:0], b[19:12]), 0, "tw");
      return mk_cfg(cfg_free_push(k, a[2:0], a[7:3], b[7:0]), 0, "push");
    end
    if (c != 0 && r < 8) begin
      bit [31:0] a = rnd();
      bit [31:0] b = rnd();
      return mk_cfg(cfg_table_write(a[2:0], a[10:3], a[12:11], 0, b[11:0], b[19:12]), c, "wrongport");
    end
    begin
      bit [4:0]  db = 5'(rnd());
      bit [2:0]  k = 3'(rnd());
      bit [14:0] row = pick_row(3'(c), db, k);
      if (remap_rows[c*NUM_BANKS + k].size() > 0 && range(0, 99) < remap_pct) begin
        bit [19:0] rr = remap_rows[c*NUM_BANKS + k][range(0, remap_rows[c*NUM_BANKS + k].size() - 1)];
        db = rr[19:15];
        row = rr[14:0];
      end
      begin
        bit [2:0] op = pick_op(2);
        bit [4:0] burst = 5'(rnd());
        bit       tracked;
        rru_req   q;
        tracked = row_rules(c, k, op, db, row);
        q = mk(c, op, db, row, burst, "r");
        q.gen_row = tracked;
        return q;
      end
    end
  endfunction

  // TEST STEPS, RUN AT THE FALLING EDGE
  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic send(rru_req q);
    sendq[q.port].push_back(q);
  endtask

  task automatic wait_x(rru_req q, int limit = 2000);
    int n = 0;
    while (q.xreq_edge < 0 && !q.discarded && n < limit) begin tick(); n++; end
    if (q.xreq_edge < 0) fail("request_leaves", $sformatf("%s on port %0d did not reach xreq", q.label, q.port));
  endtask

  task automatic wait_retired(rru_req q, int limit = 2000);
    int n = 0;
    while (q.retire_edge < 0 && !q.discarded && n < limit) begin tick(); n++; end
  endtask

  task automatic do_cfg(bit [39:0] data, output rru_req q, input int c = 0, input bit aligned = 0, input string label = "cfg");
    q = mk_cfg(data, c, label);
    q.aligned = aligned;
    send(q);
    wait_x(q);
  endtask

  function automatic bit [4:0] code_of(rru_req q);
    return q.is_cfg() ? q.got[34:30] : q.got[6:2];
  endfunction

  function automatic void expect_code(rru_req q, bit [4:0] code, string name);
    check(q.xreq_edge >= 0 && code_of(q) == code && q.got[0] == (code != 0), name,
          $sformatf("%s answered code %0d error %0b, expected code %0d", q.label, code_of(q), q.got[0], code));
  endfunction

  task automatic status(int k, output bit [14:0] word, output bit [14:0] spare, input bit aligned = 0);
    rru_req q;
    do_cfg(cfg_simple(3'd4, 3'(k)), q, 0, aligned, "status");
    word = q.got[49:35];
    spare = q.got[16:2];
  endtask

  task automatic wait_state(int k, int state, int limit, input bit aligned = 0);
    bit [14:0] word, spare;
    int n = 0;
    do begin
      status(k, word, spare, aligned);
      n++;
      if (word[14:12] != 3'(state)) tick(8);
    end while (word[14:12] != 3'(state) && n < limit);
    check(word[14:12] == 3'(state), "migration_state_reached",
          $sformatf("bank %0d stayed in state %0d waiting for %0d", k, word[14:12], state));
  endtask

  task automatic drain(int limit = 3000);
    int n = 0;
    bit busy;
    do begin
      busy = 0;
      for (int c = 0; c < NUM_CH; c++)
        if (sendq[c].size() > 0 || drv[c] != null || sb[c].size() > 0 || retq[c].size() > 0) busy = 1;
      if (busy) tick();
      n++;
    end while (busy && n < limit);
    check(!busy, "all_requests_retired", "requests still pending at the end");
  endtask

  task automatic reset_unit(int cycles = 8);
    rst_req = 1;
    tick(cycles);
    rst_req = 0;
  endtask

  task automatic bring_up();
    int n = 0;
    reset_unit(8);
    while (port0_open < 0 && n < 400) begin tick(); n++; end
    tick();
  endtask

  task automatic enable_unit(bit aligned = 0);
    rru_req q;
    do_cfg(cfg_simple(3'd6, 0), q, 0, aligned, "enable");
    expect_code(q, RESP_OK, "enable_ok");
    tick(OPEN_LIMIT + 1);
  endtask

  // Table entry for a fresh row of channel c in remap bank k, loaded on port 0
  task automatic add_remap(int c, int k, int spare, output bit [19:0] entry, input bit wait_it = 0);
    bit [4:0]  db = {1'b1, 4'(rnd())};
    bit [14:0] row = pick_row(3'(c), db, 3'(k));
    bit [7:0]  s = hash_set(3'(c), db, row);
    rru_req    q;
    q = mk_cfg(cfg_table_write(3'(k), s, 2'(range(0, 3)), 0, hash_stag(3'(c), db, row), 8'(spare)), 0, "load");
    send(q);
    if (wait_it) wait_x(q);
    entry = {db, row};
    remap_rows[c*NUM_BANKS + k].push_back(entry);
  endtask

  task automatic load_table(int per_pair);
    bit [19:0] e;
    int spare = 0;
    for (int i = 0; i < per_pair; i++)
      for (int c = 0; c < NUM_CH; c++)
        for (int k = 0; k < NUM_BANKS; k++) begin
          add_remap(c, k, spare, e);
          spare = (spare + 37) % 256;
        end
    while (sendq[0].size() > 0 || sb[0].size() > 0) tick();
  endtask

  function automatic void figures_reset();
    win_xreqs = 0; lat_min = 1000; lat_max = 0;
    foreach (pair_seen[c, k]) pair_seen[c][k] = 0;
  endfunction

  function automatic int pairs();
    int n = 0;
    foreach (pair_seen[c, k]) n += pair_seen[c][k];
    return n;
  endfunction

  // TESTS
  task automatic test_workload();
    localparam int WINDOW = 2000;
    rru_req q;
    model.data_check = 1;
    ret_min = 20; ret_max = 20;
    bring_up();
    load_table(2);
    for (int k = 0; k < NUM_BANKS; k++) begin
      do_cfg(cfg_free_push(3'(k), 3'(k), 5'(k), 8'(200 + k)), q, 0, 0, "push");
      expect_code(q, RESP_OK, "free_push_ok");
    end
    enable_unit();

    gen_mode = GEN_ROTATE;
    tick(20);
    figures_reset();
    win_start = edge_now + 10;
    win_end = win_start + WINDOW;
    // STATUS in its bank's rotation slot inside the window
    for (int i = 0; i < WINDOW / 100 + 1; i++) begin
      q = mk_cfg(cfg_simple(3'd4, 3'(i % 8)), 0, "status");
      q.aligned = 1;
      send(q);
      tick(100);
    end

    // Table writes after the window, since each leaves its bank's next slot free.
    for (int i = 0; i < 4; i++) begin
      bit [31:0] a = rnd();
      q = mk_cfg(cfg_table_write(3'(2 * i + 1), a[7:0], 2'd3, 0, a[19:8], a[27:20]), 0, "tw");
      q.aligned = 1;
      send(q);
      tick(50);
    end
    gen_mode = GEN_NONE;
    close_gen_rows();
    drain();

    $display("FIGURE lookups_per_cycle %0.3f", real'(win_xreqs) / real'(WINDOW));
    $display("FIGURE latency_min_cycles %0d", lat_min);
    $display("FIGURE latency_max_cycles %0d", lat_max);
    $display("FIGURE port_bank_pairs %0d", pairs());
    foreach (pair_seen[c, k])
      if (pair_seen[c][k]) $display("PAIR port %0d bank %0d latency %0d to %0d cycles", c, k, pair_min[c][k], pair_max[c][k]);
    $display("COVER window %0d edges from %0d, %0d xreqs, %0d reads checked against the data path",
             WINDOW, win_start, win_xreqs, model.reads_checked);
    check(pairs() == 64, "all_port_bank_pairs", $sformatf("%0d port-bank pairs measured", pairs()));
    check(lat_min == 9 && lat_max == 9, "conflict_free_latency9", $sformatf("latency %0d to %0d", lat_min, lat_max));
    check(win_xreqs >= 8 * WINDOW - 8, "eight_lookups_a_cycle", $sformatf("%0d xreqs in %0d edges", win_xreqs, WINDOW));
  endtask

  task automatic test_random();
    localparam int WINDOW = 2000;
    model.data_check = 0;
    ret_min = 1; ret_max = 40;
    bring_up();
    load_table(1);
    for (int c = 0; c < NUM_CH; c++) begin
      bit [4:0] db = 5'(c + 1);
      hot_keys.push_back({3'(c), db, pick_row(3'(c), db, 3'(c))});
      quiet[c][db] = 1;
    end
    enable_unit();
    gen_mode = GEN_RANDOM;
    tick(30);
    figures_reset();
    win_start = edge_now;
    win_end = win_start + WINDOW;
    tick(2 * WINDOW);
    gen_mode = GEN_NONE;
    close_gen_rows();
    drain();
    $display("FIGURE random_lookups_per_cycle %0.3f", real'(win_xreqs) / real'(WINDOW));
    $display("COVER random traffic with table writes, free pushes, STATUS, wrong-port CONFIG and illegal ops, latency %0d to %0d",
             lat_min, lat_max);
    $display("COVER random migrations: %0d copy commands, %0d mirrored writes, %0d held write cycles, %0d drains ended",
             passes.exists("mig_cmd_burst_order") ? passes["mig_cmd_burst_order"] : 0, model.writes_mirrored,
             model.writes_held, model.drain_done_seen);
  endtask

  // CONFIGURATION
  task automatic test_config();
    rru_req q, w[4], look[$];
    bit [14:0] word, spare;
    bit [11:0] st[4];
    bit [2:0]  chans[4] = '{3'd1, 3'd2, 3'd5, 3'd6};
    int        k = 3;
    bit [7:0]  s = 8'h5a;

    model.data_check = 0;
    ret_min = 2; ret_max = 12;
    bring_up();

    // CONFIG before ENABLE runs on port 0
    status(3, word, spare);
    check(word == 0 && spare == 0, "status_after_reset", $sformatf("STATUS %h %h after reset", word, spare));
    enable_unit();

    // all four ways of one set back to back, lookups of the set in every cycle around them
    for (int i = 0; i < 4; i++) st[i] = {chans[i], 5'(3 + i), 4'(i + 1)};
    for (int i = 0; i < 4; i++) begin
      w[i] = mk_cfg(cfg_table_write(3'(k), s, 2'(i), 0, st[i], 8'(16 + i)), 0, $sformatf("tw_way%0d", i));
      w[i].not_before = edge_now + 6;
      send(w[i]);
    end
    for (int t = 0; t < 16; t++)
      for (int i = 0; i < 4; i++) begin
        bit [14:0] row = row_of(3'(k), s, st[i]);
        q = mk(chans[i], 3'd0, st[i][8:4], row, 5'(t), $sformatf("look%0d", i));
        q.not_before = edge_now + 2 + t;
        send(q);
        look.push_back(q);
      end
    foreach (look[i]) wait_x(look[i]);
    begin
      int seen_before = 0, seen_after = 0;
      foreach (look[i]) begin
        int way = look[i].label[4] - "0";
        if (look[i].grant_edge > w[way].grant_edge) seen_after++; else seen_before++;
      end
      $display("COVER table writes at grants %0d %0d %0d %0d, %0d lookups before and %0d after their write",
               w[0].grant_edge, w[1].grant_edge, w[2].grant_edge, w[3].grant_edge, seen_before, seen_after);
    end
    for (int i = 0; i < 4; i++) begin
      q = mk(chans[i], 3'd1, st[i][8:4], row_of(3'(k), s, st[i]), 0, "after");
      send(q); wait_x(q);
      check(q.got[1] && q.got[49:35] == {7'h7f, 8'(16 + i)}, "table_word_pair_kept",
            $sformatf("way %0d lost after writes of its set: {%s}", i, show_x(q.got)));
    end

    // lookups of one entry in every edge around its table write, from the entry's own port
    begin
      int        k5 = 6;
      bit [2:0]  ch = 3'd3;
      bit [4:0]  db = 5'd17;
      bit [14:0] row = pick_row(ch, db, 3'(k5));
      bit [14:0] entry = {7'h7f, 8'd90};
      longint    at = edge_now + 6;
      rru_req    tw, slot_look[$];
      int        second = 0, old_seen = 0, new_seen = 0;
      tw = mk_cfg(cfg_table_write(3'(k5), hash_set(ch, db, row), 2'd2, 0, hash_stag(ch, db, row), 8'd90), 0, "tw_slot");
      tw.not_before = at + 3;
      send(tw);
      for (int t = 0; t < 8; t++) begin
        q = mk(ch, 3'd0, db, row, 5'(t), "slot");
        q.not_before = at + t;
        send(q);
        slot_look.push_back(q);
      end
      foreach (slot_look[i]) wait_x(slot_look[i]);
      foreach (slot_look[i]) begin
        rru_req l = slot_look[i];
        if (l.grant_edge == tw.grant_edge + 1) second++;
        if (l.grant_edge == tw.grant_edge - 1 && !l.got[1] && l.got[49:35] == row) old_seen++;
        if (l.grant_edge == tw.grant_edge + 2 && l.got[1] && l.got[49:35] == entry) new_seen++;
      end
      check(second == 0 && old_seen == 1 && new_seen == 1, "table_write_second_slot",
            $sformatf("table write granted %0d: %0d lookups in its second slot, old entry read at g-1 %0d, new at g+2 %0d",
                      tw.grant_edge, second, old_seen, new_seen));
    end

    // overwrite of a valid way with a different entry
    begin
      bit [11:0] nt = {3'd7, 5'd20, 4'd9};
      do_cfg(cfg_table_write(3'(k), s, 2'd1, 0, nt, 8'd99), q, 0, 0, "overwrite");
      q = mk(chans[1], 3'd0, st[1][8:4], row_of(3'(k), s, st[1]), 0, "old");
      send(q); wait_x(q);
      check(!q.got[1] && q.got[49:35] == row_of(3'(k), s, st[1]), "overwrite_drops_old", show_x(q.got));
      q = mk(7, 3'd0, nt[8:4], row_of(3'(k), s, nt), 0, "new");
      send(q); wait_x(q);
      check(q.got[1] && q.got[49:35] == {7'h7f, 8'd99}, "overwrite_takes_new", show_x(q.got));
    end

    // two ways with one stored tag: the lower way wins
    do_cfg(cfg_table_write(3'(k), s, 2'd2, 0, st[3], 8'd77), q, 0, 0, "dup");
    q = mk(chans[3], 3'd0, st[3][8:4], row_of(3'(k), s, st[3]), 0, "dup");
    send(q); wait_x(q);
    check(q.got[49:35] == {7'h7f, 8'd77}, "duplicate_tag_lower_way", show_x(q.got));

    // free list up to LIST_FULL, entries of other channels and DRAM banks only
    for (int i = 0; i < 17; i++) begin
      bit [2:0] ch = (i % 2) ? 3'd4 : 3'd5;
      bit [4:0] db = (i % 2) ? 5'd10 : 5'd9;
      do_cfg(cfg_free_push(3'd2, ch, db, 8'(i)), q, 0, 0, "push");
      if (i < 16) check(q.got[34:30] == RESP_OK && q.got[49:35] == 15'(i + 1), "free_push_count", show_x(q.got));
      else expect_code(q, RESP_LIST_FULL, "free_push_list_full");
    end
    begin
      bit [14:0] row = pick_row(3'd4, 5'd9, 3'd2);
      do_cfg(cfg_migrate(3'd4, 5'd9, row), q, 0, 0, "migrate");
      expect_code(q, RESP_NO_SPARE, "migrate_no_spare_other_channel_bank");
    end

    // HIT, SET_FULL and PARITY
    do_cfg(cfg_migrate(chans[0], st[0][8:4], row_of(3'(k), s, st[0])), q, 0, 0, "migrate");
    expect_code(q, RESP_HIT, "migrate_hit_remapped_row");
    begin
      bit [11:0] other = {3'd3, 5'd1, 4'd2};
      do_cfg(cfg_free_push(3'(k), 3'd3, 5'd1, 8'd50), q);
      do_cfg(cfg_migrate(3'd3, 5'd1, row_of(3'(k), s, other)), q, 0, 0, "migrate");
      expect_code(q, RESP_SET_FULL, "migrate_set_full");
      do_cfg(cfg_table_write(3'(k), 8'h11, 2'd2, 1, 12'h123, 8'd5), q, 0, 0, "badparity");
      do_cfg(cfg_migrate(3'd3, 5'd1, row_of(3'(k), 8'h11, other)), q, 0, 0, "migrate");
      expect_code(q, RESP_PARITY, "migrate_parity");
    end

    // a whole migration in bank 1 with BUSY, NOT_COPIED and WAY_RESERVED on the way
    begin
      bit [14:0] r = pick_row(3'd2, 5'd8, 3'd1);
      bit [14:0] r2 = pick_row(3'd2, 5'd8, 3'd1);
      rru_req    m;
      do_cfg(cfg_free_push(3'd1, 3'd2, 5'd9, 8'd60), q);
      do_cfg(cfg_free_push(3'd1, 3'd3, 5'd8, 8'd61), q);
      do_cfg(cfg_free_push(3'd1, 3'd2, 5'd8, 8'd62), q);
      do_cfg(cfg_free_push(3'd1, 3'd2, 5'd8, 8'd63), q);
      do_cfg(cfg_migrate(3'd2, 5'd8, r), m, 0, 0, "migrate");
      expect_code(m, RESP_OK, "migrate_ok");
      check(m.got[49:35] == {7'h7f, 8'd62}, "migrate_takes_lowest_matching_entry", show_x(m.got));
      do_cfg(cfg_migrate(3'd2, 5'd8, r2), q, 0, 0, "migrate");
      expect_code(q, RESP_BUSY, "migrate_busy");
      q = mk_cfg(cfg_simple(3'd3, 3'd1), 0, "commit");
      q.probe = 1;
      send(q);
      wait_x(q);
      expect_code(q, RESP_NOT_COPIED, "commit_not_copied");
      do_cfg(cfg_table_write(3'd1, hash_set(3'd2, 5'd8, r), 2'(model.mway[1]), 0, 12'h456, 8'd1), q, 0, 0, "reserved");
      expect_code(q, RESP_WAY_RESERVED, "table_write_way_reserved");
      status(1, word, spare);
      check(word[14:12] == ST_COPY && word[5:1] == 3 && spare == {7'h7f, 8'd62}, "status_in_copy",
            $sformatf("STATUS %h %h", word, spare));
      wait_state(1, ST_COPIED, 100);
      status(1, word, spare);
      check(word[11:6] == 32, "status_bursts_copied", $sformatf("STATUS %h", word));

      // an ACTIVATE of R in the first slot after the COMMIT, before the hold can act, with a READ of R still open
      begin
        rru_req rd, act;
        longint at = edge_now + 4;
        rd = mk(2, 3'd0, 5'd8, r, 0, "open_read");
        rd.retire_delay = 30;
        rd.not_before = at - 2;
        send(rd);
        q = mk_cfg(cfg_simple(3'd3, 3'd1), 0, "commit");
        q.not_before = at;
        send(q);
        act = mk_open(2, 5'd8, r, "behind_commit");
        act.not_before = at + 1;
        send(act);
        wait_x(q);
        expect_code(q, RESP_OK, "commit_ok");
        wait_x(act);
        wait_retired(rd);
        send(mk(2, 3'd3, 5'd8, r, 0, "close"));
        check(act.grant_edge <= q.grant_edge + 6 ? (act.got[49:35] == r && !act.got[1])
                                                 : (act.grant_edge > rd.retire_edge && act.got[49:35] == {7'h7f, 8'd62}),
              "drain_activate_behind_commit",
              $sformatf("COMMIT granted %0d, ACTIVATE granted %0d {%s}, open READ retired %0d",
                        q.grant_edge, act.grant_edge, show_x(act.got), rd.retire_edge));
      end
      wait_state(1, ST_DONE, 20);
      q = mk(2, 3'd0, 5'd8, r, 0, "afterdone");
      send(q); wait_x(q);
      check(q.got[1] && q.got[49:35] == {7'h7f, 8'd62}, "done_reads_spare", show_x(q.got));
      do_cfg(cfg_migrate(3'd2, 5'd8, r), q, 0, 0, "migrate");
      expect_code(q, RESP_HIT, "migrate_hit_after_done");
    end

    // WRONG_PORT on ports 1 to 7, with no effect
    for (int c = 1; c < NUM_CH; c++) begin
      do_cfg(cfg_table_write(3'(k), s, 2'd0, 0, 12'hfff, 8'd1), q, c, 0, "wrongport");
      expect_code(q, RESP_WRONG_PORT, "config_wrong_port");
    end
    q = mk(chans[0], 3'd0, st[0][8:4], row_of(3'(k), s, st[0]), 0, "unchanged");
    send(q); wait_x(q);
    check(q.got[49:35] == {7'h7f, 8'd16}, "wrong_port_no_effect", show_x(q.got));

    // reserved command and illegal ops
    do_cfg(cfg_simple(3'd7, 3'd0), q, 0, 0, "reserved");
    expect_code(q, RESP_BAD_COMMAND, "reserved_command");
    for (int op = 5; op < 8; op++)
      for (int c = 0; c < NUM_CH; c += 3) begin
        bit [31:0] a = rnd();
        q = mk(c, 3'(op), a[4:0], a[19:5], a[24:20], "illegal");
        send(q); wait_x(q);
        expect_code(q, RESP_BAD_OP, "illegal_op");
      end
    drain();
    $display("COVER table word pairs, overwrite, duplicate tag, free list, MIGRATE refusals, COMMIT, WRONG_PORT, BAD_COMMAND, BAD_OP, STATUS");

    // every free-list slot of every bank with each bit both ways, in a clean unit each time
    for (int p = 0; p < 2; p++)
      for (int s = -1; s < FREELIST_DEPTH; s++) free_slots(p, s);
  endtask

  // Channel and DRAM bank {ch, db} of slot e: two copies of e, so no two slots are one bit apart
  function automatic bit [7:0] slot_key(int e, int p);
    return {4'(e), 4'(e)} ^ (p ? 8'hff : 8'h00);
  endfunction

  function automatic bit [7:0] slot_spare(int k, int e, int p);
    return {4'(e), 4'(e) ^ 4'(k)} ^ (p ? 8'hff : 8'h5a);
  endfunction

  // Sixteen pushes into every bank. With s below 0, a MIGRATE one bit away from any slot finds no spare. Otherwise
  // bank k takes slot k + s with a MIGRATE in the slot right after its push, and gets that slot's spare row.
  task automatic free_slots(int p, int s);
    rru_req q, probes[$], takes[$];
    rru_req pushes[NUM_BANKS][$];
    bring_up();
    for (int k = 0; k < NUM_BANKS; k++)
      for (int e = 0; e < FREELIST_DEPTH; e++) begin
        bit [7:0] v = slot_key(e, p);
        q = mk_cfg(cfg_free_push(3'(k), v[7:5], v[4:0], slot_spare(k, e, p)), 0, "slot");
        send(q);
        pushes[k].push_back(q);
        if (s >= 0 && e == (k + s) % FREELIST_DEPTH) begin
          q = mk_cfg(cfg_migrate(v[7:5], v[4:0], pick_row(v[7:5], v[4:0], 3'(k))), 0, "take");
          send(q);
          takes.push_back(q);
        end
        // the slot freed by the take makes room for a seventeenth push
        if (s >= 0 && e == FREELIST_DEPTH - 1) begin
          q = mk_cfg(cfg_free_push(3'(k), v[7:5], v[4:0], 8'hee), 0, "slot");
          send(q);
          pushes[k].push_back(q);
        end
      end
    if (s < 0)
      for (int k = 0; k < NUM_BANKS; k++)
        for (int e = 0; e < FREELIST_DEPTH; e++)
          for (int i = 0; i < 8; i++) begin
            bit [7:0] v = slot_key(e, p) ^ (8'd1 << i);
            q = mk_cfg(cfg_migrate(v[7:5], v[4:0], pick_row(v[7:5], v[4:0], 3'(k))), 0, "neighbour");
            send(q);
            probes.push_back(q);
          end
    wait_x(q);
    foreach (pushes[k, e]) begin
      int count = (s >= 0 && e > (k + s) % FREELIST_DEPTH) ? e : e + 1;
      check(pushes[k][e].got[34:30] == RESP_OK && !pushes[k][e].got[0] && pushes[k][e].got[49:35] == 15'(count),
            "free_push_count", show_x(pushes[k][e].got));
    end
    foreach (probes[i]) expect_code(probes[i], RESP_NO_SPARE, "free_slot_neighbour_no_spare");
    foreach (takes[k]) begin
      int e = (k + s) % FREELIST_DEPTH;
      expect_code(takes[k], RESP_OK, "free_slot_taken");
      check(takes[k].got[49:35] == {7'h7f, slot_spare(k, e, p)}, "free_slot_spare",
            $sformatf("bank %0d slot %0d: {%s}", k, e, show_x(takes[k].got)));
    end

    // eight copies at once through a slow data path
    if (s == FREELIST_DEPTH - 1) begin
      bit [14:0] word, spare;
      mig_ready_pct = 30;
      tick(400);
      for (int k = 0; k < NUM_BANKS; k++) begin
        status(k, word, spare);
        check(word[14:12] == ST_COPY && word[11:6] > 0, "eight_copies_progress", $sformatf("bank %0d STATUS %h", k, word));
      end
      mig_ready_pct = 100;
    end
  endtask

  // MIGRATION UNDER THE FULL WORKLOAD
  bit        bg_on;
  bit [2:0]  m_ch[2];
  bit [4:0]  m_db[2];
  bit [14:0] m_row[2];
  int        m_bank[2];
  rru_req    singles[$];

  task automatic background_writes();
    int n = 0;
    while (bg_on) begin
      for (int i = 0; i < 2; i++) begin
        rru_req q = mk(m_ch[i], (n % 3 == 2) ? 3'd0 : 3'd1, m_db[i], m_row[i], 5'((n * (7 + 4 * i)) % 32), "bg");
        q.aligned = 1;
        q.retire_delay = 5;
        send(q);
      end
      n++;
      tick(20);
    end
  endtask

  task automatic write_around_hold(int b, int delay = 5, int from = -3, int to = 6, int reads = -1);
    int k = m_bank[0];
    int n = 0;
    longint open_edge;
    rru_req around[$], ahead[$];
    model.gate_bank = k;
    model.gate_burst = b - 1;
    model.gate_until = NEVER;
    while (!(model.cur_burst[k] == b - 1 && model.phase[k] == 4) && n < 2000) begin tick(); n++; end
    open_edge = edge_now + 8;
    for (int t = from; t <= to; t++) begin
      rru_req q;
      // with reads at or above 0, pairs of a READ and the WRITE behind it, one edge apart
      if (reads >= 0) begin
        q = mk(m_ch[0], 3'd0, m_db[0], m_row[0], 5'(b), $sformatf("ahead%0d", t));
        q.not_before = open_edge + 2 * t + reads;
        q.retire_delay = delay;
        send(q);
        ahead.push_back(q);
      end
      q = mk(m_ch[0], 3'd1, m_db[0], m_row[0], 5'(b), $sformatf("hold%0d", t));
      q.not_before = reads >= 0 ? open_edge + 2 * t + reads + 1 : open_edge + t;
      q.retire_delay = delay;
      send(q);
      around.push_back(q);
    end
    model.gate_until = open_edge;
    while (model.copied_edge[k][b] < 0 && n < 4000) begin tick(); n++; end
    tick(40);
    begin
      string s = "";
      foreach (around[i]) s = {s, $sformatf(" %0d:%0s", around[i].accept_edge - model.copied_edge[k][b-1],
                                             around[i].got[17] ? "mirrored" : "before")};
      $display("COVER burst %0d: burst %0d done at %0d, copy read at %0d, done at %0d; writes by acceptance after burst %0d:%s",
               b, b - 1, model.copied_edge[k][b-1], model.read_edge[k][b], model.copied_edge[k][b], b - 1, s);
    end
    begin
      int early = 0, late = 0;
      foreach (around[i]) begin
        if (around[i].grant_edge >= 0 && around[i].grant_edge < model.read_edge[k][b]) early++;
        if (around[i].grant_edge > model.copied_edge[k][b]) late++;
      end
      check(early > 0 && late > 0 && early + late == around.size(), "write_race_around_hold",
            $sformatf("%0d writes granted before the copy read of burst %0d and %0d after its completion, of %0d",
                      early, b, late, around.size()));
    end

    // The WRITE that became head as its READ was granted, right after the last WRITE let through, is held.
    if (reads >= 0) begin
      int    cases = 0;
      string s = "";
      foreach (around[i]) begin
        if (i > 0 && around[i-1].grant_edge < model.read_edge[k][b] && around[i].grant_edge > model.copied_edge[k][b]
            && ahead[i].grant_edge == around[i-1].grant_edge + 1 && around[i].accept_edge == ahead[i].accept_edge + 1
            && around[i].got[17]) cases++;
        s = {s, $sformatf(" %0d/%0d", ahead[i].grant_edge - model.copied_edge[k][b-1], around[i].grant_edge - model.copied_edge[k][b-1])};
      end
      $display("COVER burst %0d: READ/WRITE pairs granted after burst %0d:%s", b, b - 1, s);
      check(cases == 1, "write_behind_read_held",
            $sformatf("burst %0d: %0d WRITEs held behind a READ granted next to the last WRITE let through", b, cases));
    end
  endtask

  // HOLDS IN QUIET BANKS
  // Every tracker entry of every bank holds a request to that bank's R when the copies start: entries start to
  // start + 31 a WRITE to burst 0 to 31 each, the others a READ. The WRITE to a burst is retired only once the
  // copies have waited a while at that burst. R is in channel k + 1 of bank k, or in channel ch of every bank.
  task automatic migrate_full_trackers(bit invert, int start, int ch = -1, bit [7:0] spare = 8'h30);
    rru_req    q, m[$], writes[NUM_BANKS][$];
    bit [2:0]  c[NUM_BANKS];
    bit [4:0]  db[NUM_BANKS];
    bit [14:0] row[NUM_BANKS];
    int        n = 0;

    for (int k = 0; k < NUM_BANKS; k++) begin
      c[k] = 3'(ch >= 0 ? ch : (k + 1) % NUM_CH);
      db[k] = 5'(rnd());
      row[k] = pick_row(c[k], db[k], 3'(k));
      if (row[k][14:8] == 0) row[k][14] = 1'b1;
      if (invert) begin db[k] = ~db[k]; row[k] = ~row[k]; end
      do_cfg(cfg_free_push(3'(k), c[k], db[k], 8'(invert ? 8'hc0 + k : spare + k)), q);
    end
    for (int e = 0; e < CREDITS; e++)
      for (int k = 0; k < NUM_BANKS; k++) begin
        bit w = e >= start && e < start + 32;
        q = mk(c[k], 3'(w), db[k], row[k], 5'(invert ? 31 - (e - start) : e - start), "full");
        q.retire_hold = 1;
        send(q);
        writes[k].push_back(q);
      end
    foreach (writes[k]) wait_x(writes[k][CREDITS - 1]);
    for (int k = 0; k < NUM_BANKS; k++) begin
      q = mk_cfg(cfg_migrate(c[k], db[k], row[k]), 0, "migrate");
      send(q);
      m.push_back(q);
    end
    wait_x(q);
    foreach (m[k]) expect_code(m[k], RESP_OK, "migrate_ok");
    for (int b = 0; b < 32; b++) begin
      // a burst whose WRITE is retired is copied without waiting on another burst's WRITE
      n = 0;
      for (int k = 0; k < NUM_BANKS; k++)
        while (model.cur_burst[k] < b && n < 200) begin tick(); n++; end
      for (int k = 0; k < NUM_BANKS; k++)
        check(model.cur_burst[k] >= b, "copy_moves_on",
              $sformatf("bank %0d still at burst %0d 200 edges after the WRITE to burst %0d was released", k,
                        model.cur_burst[k], b - 1));
      tick(12);
      for (int k = 0; k < NUM_BANKS; k++) begin
        check(model.read_edge[k][b] < 0, "copy_waits_for_open_writes",
              $sformatf("bank %0d read burst %0d at %0d with its WRITE open", k, b, model.read_edge[k][b]));
        foreach (writes[k][i]) if (writes[k][i].op() == 3'd1 && writes[k][i].burst() == b) writes[k][i].retire_hold = 0;
      end
    end
    for (int k = 0; k < NUM_BANKS; k++) wait_state(k, ST_COPIED, 100);
    foreach (writes[k, i]) writes[k][i].retire_hold = 0;
    tick(40);

    // With every bank on one channel, that channel's 840 retires take one edge each. Wait for them before the COMMIT,
    // or DONE comes after the STATUS limit.
    if (ch >= 0) foreach (writes[k, i]) wait_retired(writes[k][i]);
    for (int k = 0; k < NUM_BANKS; k++) begin
      do_cfg(cfg_simple(3'd3, 3'(k)), q, 0, 0, "commit");
      expect_code(q, RESP_OK, "commit_ok");
    end
    for (int k = 0; k < NUM_BANKS; k++) wait_state(k, ST_DONE, 20);
    drain();
  endtask

  // One WRITE to burst b of R, accepted at edge from + i after the completion of burst b - 1 for b = first + i.
  // Each completion is held back to a known edge.
  task automatic single_writes(int first, int from, int to);
    int k = m_bank[0];
    model.gate_bank = k;
    for (int i = 0; i <= to - from; i++) begin
      int     b = first + i;
      int     n = 0;
      longint open_edge;
      rru_req q;
      model.gate_burst = b - 1;
      model.gate_until = NEVER;
      while (!(model.cur_burst[k] == b - 1 && model.phase[k] == 4) && n < 2000) begin tick(); n++; end
      open_edge = edge_now + 8;
      q = mk(m_ch[0], 3'd1, m_db[0], m_row[0], 5'(b), $sformatf("single%0d", from + i));
      q.not_before = open_edge + from + i;
      q.retire_delay = 30;
      send(q);
      model.gate_until = open_edge;
      while (edge_now <= open_edge) tick();
      singles.push_back(q);
    end
  endtask

  // WRITEs to burst 0 of R accepted in every edge around the MIGRATE
  task automatic migrate_under_writes(int k, bit [2:0] c, bit [4:0] db, bit [14:0] row, bit [7:0] spare);
    rru_req q, m, around[$];
    longint at;
    do_cfg(cfg_free_push(3'(k), c, db, spare), q);
    at = edge_now + 10;
    m = mk_cfg(cfg_migrate(c, db, row), 0, "migrate");
    m.not_before = at;
    send(m);
    for (int t = -4; t <= 8; t++) begin
      q = mk(c, 3'd1, db, row, 5'd0, $sformatf("start%0d", t));
      q.not_before = at + t;
      q.retire_delay = 30;
      send(q);
      around.push_back(q);
    end
    wait_x(m);
    expect_code(m, RESP_OK, "migrate_ok");
    foreach (around[i]) wait_x(around[i]);

    // The last WRITE granted ahead of the hold must be retired before the copy read, and the one accepted an edge
    // later must wait for the copy of burst 0 and be mirrored.
    begin
      longint rd = model.read_edge[k][0];
      longint done = model.copied_edge[k][0];
      int     early = 0, held = 0, edge_pairs = 0;
      string  s = "";
      foreach (around[i]) begin
        rru_req w = around[i];
        bit     ahead = w.grant_edge < rd && w.retire_edge >= 0 && w.retire_edge < rd;
        bit     behind = w.grant_edge > done && w.got[17] && w.got[16:2] == model.mspare_row[k];
        early += ahead;
        held += behind;
        if (i > 0 && behind && around[i-1].grant_edge < rd && w.accept_edge == around[i-1].accept_edge + 1) edge_pairs++;
        s = {s, $sformatf(" %0d:%0d/%0d", w.accept_edge - m.accept_edge, w.grant_edge - m.grant_edge, w.retire_edge - m.grant_edge)};
      end
      $display("COVER MIGRATE granted %0d, copy read %0d, burst 0 done %0d; WRITEs accepted:granted/retired after it:%s",
               m.grant_edge, rd - m.grant_edge, done - m.grant_edge, s);
      check(early + held == around.size() && early > 0 && held > 0 && edge_pairs == 1, "write_at_migrate_hold_start",
            $sformatf("%0d WRITEs retired before the copy read, %0d held and mirrored, of %0d, %0d adjacent pairs across the hold",
                      early, held, around.size(), edge_pairs));
    end
  endtask

  // In DRAIN, a READ of R granted a few edges after the retire of the last open request to R. A READ behind it
  // must still keep R while the first is open.
  task automatic drain_chain(int k, bit [2:0] c, bit [4:0] db, bit [14:0] row, int offsets);
    rru_req x, y, q;
    x = mk(c, 3'd0, db, row, 0, "open");
    x.retire_hold = 1;
    send(x);
    wait_x(x);
    do_cfg(cfg_simple(3'd3, 3'(k)), q, 0, 0, "commit");
    expect_code(q, RESP_OK, "commit_ok");
    tick(20);
    for (int off = 0; off < offsets; off++) begin
      y = mk(c, 3'd0, db, row, 5'(off + 1), "drainread");
      y.retire_hold = 1;
      y.not_before = edge_now + 8;
      send(y);
      tick(8 - off);
      x.retire_hold = 0;
      wait_x(y);
      wait_retired(x);
      q = mk(c, 3'd0, db, row, 5'(off + 8), "behind");
      q.retire_delay = 1;
      send(q);
      wait_retired(q);
      $display("COVER drain: open READ retired %0d, next granted %0d, READ behind it granted %0d {%s}",
               x.retire_edge, y.grant_edge, q.grant_edge, show_x(q.got));
      // A READ that already went to S saw DONE, and then so does the one behind it.
      check(y.got[1] ? q.got[1] : (q.got[49:35] == row && !q.got[1]), "drain_kept_while_open",
            $sformatf("READ of R granted %0d {%s} behind the READ granted %0d {%s}", q.grant_edge, show_x(q.got),
                      y.grant_edge, show_x(y.got)));
      tick(10);
      x = y;
    end
    x.retire_hold = 0;
    wait_state(k, ST_DONE, 20);
    q = mk(c, 3'd0, db, row, 0, "done");
    send(q);
    wait_x(q);
    check(q.got[1] && q.got[49:35] == model.mspare_row[k], "done_reads_spare", show_x(q.got));
  endtask

  task automatic quiet_holds();
    int        k = 3;
    bit [2:0]  c = 3'd5;
    model.rsp_delay_max = 4;
    mig_ready_pct = 100;
    for (int p = 0; p < 2; p++) begin
      migrate_full_trackers(p, 0);
      migrate_full_trackers(p, 32);
      migrate_full_trackers(p, CREDITS - 32);
    end

    // a second migration in a bank that is DONE, single WRITEs at bursts 2 to 9, a sweep at burst 17, then DRAIN
    m_bank[0] = k; m_ch[0] = c; m_db[0] = 5'd9; m_row[0] = pick_row(c, 5'd9, 3'(k));
    model.gate_bank = k;
    model.gate_burst = 1;
    model.gate_until = NEVER;
    migrate_under_writes(k, c, m_db[0], m_row[0], 8'h71);
    single_writes(2, -2, 5);
    write_around_hold(17, 30, -4, 8);
    write_around_hold(23, 30, -3, 5, 0);
    write_around_hold(27, 30, -3, 5, 1);
    model.gate_bank = -1;
    wait_state(k, ST_COPIED, 200);
    foreach (singles[i]) begin
      int b = singles[i].burst();
      check(singles[i].grant_edge < model.read_edge[k][b] || singles[i].grant_edge > model.copied_edge[k][b],
            "single_write_around_hold", $sformatf("%s granted %0d, copy read %0d, completion %0d", singles[i].label,
                                                  singles[i].grant_edge, model.read_edge[k][b], model.copied_edge[k][b]));
      $display("COVER %s accepted %0d after the completion of burst %0d: granted %0d, copy read %0d", singles[i].label,
               singles[i].accept_edge - model.copied_edge[k][b - 1], b - 1, singles[i].grant_edge, model.read_edge[k][b]);
    end
    drain_chain(k, c, m_db[0], m_row[0], 4);
    drain();
  endtask

  // COMMIT while the open row's last WRITE and its PRECHARGE wait for a credit. R stays open until the PRECHARGE
  // is granted, so DRAIN must last until then and the WRITE must still go to R, mirrored.
  task automatic drain_behind_credits();
    int        k = 6;
    bit [2:0]  c = 3'd1, f = 3'd4;
    bit [4:0]  db = 5'd13;
    bit [14:0] r = pick_row(c, db, 3'(k));
    bit [14:0] word, spare;
    rru_req    q, m, act, wr, pre, rd, fill[$];
    longint    done_grant = -1;
    int        n = 0;

    do_cfg(cfg_free_push(3'(k), c, db, 8'h66), q);
    do_cfg(cfg_migrate(c, db, r), m, 0, 0, "migrate");
    expect_code(m, RESP_OK, "migrate_ok");
    wait_state(k, ST_COPIED, 200);
    act = mk_open(c, db, r);
    send(act);
    wait_x(act);

    // every credit of the bank taken by READs that are not retired
    for (int i = 0; i < CREDITS; i++) begin
      bit [4:0] fdb = 5'(rnd());
      q = mk(f, 3'd0, fdb, pick_row(f, fdb, 3'(k)), 5'(i), "filler");
      q.retire_hold = 1;
      send(q);
      fill.push_back(q);
    end
    wait_x(fill[CREDITS - 2]);
    wr = mk(c, 3'd1, db, r, 5'd21, "stalled_write");
    pre = mk(c, 3'd3, db, r, 0, "stalled_close");
    send(wr);
    send(pre);
    while (pre.accept_edge < 0 && n < 100) begin tick(); n++; end
    tick(10);
    do_cfg(cfg_simple(3'd3, 3'(k)), q, 0, 0, "commit");
    expect_code(q, RESP_OK, "commit_ok");
    for (int i = 0; i < 4; i++) begin
      do_cfg(cfg_simple(3'd4, 3'(k)), q, 0, 0, "status");
      word = q.got[49:35];
      if (word[14:12] == 3'(ST_DONE) && done_grant < 0) done_grant = q.grant_edge;
      check(word[14:12] == ST_DRAIN && wr.xreq_edge < 0 && pre.xreq_edge < 0, "drain_waits_for_stalled_row",
            $sformatf("STATUS %h with the WRITE at %0d and the PRECHARGE at %0d", word, wr.xreq_edge, pre.xreq_edge));
      tick(10);
    end

    foreach (fill[i]) fill[i].retire_hold = 0;
    wait_x(pre);
    wait_retired(act);
    check(wr.got[49:35] == r && !wr.got[1] && wr.got[17] && wr.got[16:2] == m.got[49:35], "drain_stalled_write_mirrored",
          $sformatf("WRITE granted %0d {%s}", wr.grant_edge, show_x(wr.got)));
    check(act.retire_edge > pre.xreq_edge, "activate_retired_after_precharge",
          $sformatf("ACTIVATE retired %0d, its PRECHARGE left %0d", act.retire_edge, pre.xreq_edge));
    n = 0;
    while (done_grant < 0 && n < 40) begin
      do_cfg(cfg_simple(3'd4, 3'(k)), q, 0, 0, "status");
      if (q.got[49:47] == 3'(ST_DONE)) done_grant = q.grant_edge;
      else tick(4);
      n++;
    end
    check(done_grant > pre.retire_edge, "done_after_precharge",
          $sformatf("DONE seen at %0d, PRECHARGE granted %0d and retired %0d", done_grant, pre.grant_edge, pre.retire_edge));

    // the row opened again reads the WRITE from S
    send(mk_open(c, db, r, "reopen"));
    rd = mk(c, 3'd0, db, r, 5'd21, "readback");
    send(rd);
    send(mk(c, 3'd3, db, r, 0, "close"));
    wait_retired(rd);
    check(rd.got[1] && rd.got[49:35] == m.got[49:35], "drain_stalled_write_read_from_spare", show_x(rd.got));
    drain();
  endtask

  // DRAIN while another row of R's channel and DRAM bank is open in the bank. The open-row map cannot tell it from
  // R, so DONE must wait for its PRECHARGE, and a READ of R in the meantime keeps R. A PRECHARGE and an ACTIVATE of
  // that pair refused with PARITY change no row: the first leaves the drain waiting, the second must not hold it.
  task automatic drain_behind_other_row();
    int        k = 4;
    bit [2:0]  c = 3'd3;
    bit [4:0]  db = 5'd20;
    bit [14:0] r = pick_row(c, db, 3'(k));
    bit [14:0] other = pick_row(c, db, 3'(k));
    bit [14:0] refused = pick_row(c, db, 3'(k));
    bit [7:0]  other_set, refused_set;
    rru_req    q, m, act, rd, hold, pre, pre_again, refused_act;
    longint    done_grant = -1;
    int        n = 0;

    while (hash_set(c, db, other) == hash_set(c, db, r)) other = pick_row(c, db, 3'(k));
    while (hash_set(c, db, refused) == hash_set(c, db, r) || hash_set(c, db, refused) == hash_set(c, db, other))
      refused = pick_row(c, db, 3'(k));
    other_set = hash_set(c, db, other);
    refused_set = hash_set(c, db, refused);
    do_cfg(cfg_free_push(3'(k), c, db, 8'h5c), q);
    do_cfg(cfg_migrate(c, db, r), m, 0, 0, "migrate");
    expect_code(m, RESP_OK, "migrate_ok");
    act = mk_open(c, db, other, "other_open");
    send(act);
    wait_state(k, ST_COPIED, 200);
    do_cfg(cfg_simple(3'd3, 3'(k)), q, 0, 0, "commit");
    expect_code(q, RESP_OK, "commit_ok");

    rd = mk(c, 3'd0, db, r, 5'd4, "drain_read");
    rd.retire_delay = 1;
    send(rd);
    wait_retired(rd);
    tick(20);
    for (int i = 0; i < 3; i++) begin
      do_cfg(cfg_simple(3'd4, 3'(k)), q, 0, 0, "status");
      check(q.got[49:47] == 3'(ST_DRAIN), "drain_waits_for_other_row",
            $sformatf("STATUS %h with row %h of ch %0d bank %0d open, R %h", q.got[49:35], other, c, db, r));
      tick(10);
    end
    check(!rd.got[1] && rd.got[49:35] == r, "drain_other_row_read_kept", show_x(rd.got));

    // the first PRECHARGE meets a bad way in its set
    do_cfg(cfg_table_write(3'(k), other_set, 2'd3, 1, 12'h000, 8'h00), q, 0, 0, "badparity");
    pre = mk(c, 3'd3, db, other, 0, "other_close");
    send(pre);
    wait_x(pre);
    expect_code(pre, RESP_PARITY, "drain_close_refused");
    tick(10);
    do_cfg(cfg_simple(3'd4, 3'(k)), q, 0, 0, "status");
    check(q.got[49:47] == 3'(ST_DRAIN), "drain_waits_after_refused_close",
          $sformatf("STATUS %h after the PRECHARGE of row %h was refused", q.got[49:35], other));

    // a READ of R keeps the drain going while the row closes and a refused ACTIVATE of the pair goes by
    hold = mk(c, 3'd0, db, r, 5'd5, "drain_hold");
    hold.retire_hold = 1;
    send(hold);
    do_cfg(cfg_table_write(3'(k), other_set, 2'd3, 0, 12'h000, 8'h00), q, 0, 0, "repair");
    pre_again = mk(c, 3'd3, db, other, 0, "other_close");
    send(pre_again);
    wait_x(pre_again);
    expect_code(pre_again, RESP_OK, "drain_close_again");
    do_cfg(cfg_table_write(3'(k), refused_set, 2'd3, 1, 12'h000, 8'h00), q, 0, 0, "badparity");
    refused_act = mk(c, 3'd2, db, refused, 0, "refused_open");
    send(refused_act);
    wait_x(refused_act);
    expect_code(refused_act, RESP_PARITY, "drain_open_refused");
    tick(10);
    hold.retire_hold = 0;
    wait_retired(hold);

    while (done_grant < 0 && n < 40) begin
      do_cfg(cfg_simple(3'd4, 3'(k)), q, 0, 0, "status");
      if (q.got[49:47] == 3'(ST_DONE)) done_grant = q.grant_edge;
      else tick(2);
      n++;
    end
    check(done_grant > pre_again.grant_edge && done_grant > hold.retire_edge, "done_after_other_row_closed",
          $sformatf("DONE seen at %0d, PRECHARGE of row %h granted %0d, READ of R retired %0d", done_grant, other,
                    pre_again.grant_edge, hold.retire_edge));
    $display("COVER drain behind row %h of R's pair: refused PRECHARGE granted %0d, PRECHARGE granted %0d, refused ACTIVATE of row %h granted %0d, last READ of R retired %0d, DONE seen at %0d",
             other, pre.grant_edge, pre_again.grant_edge, refused, refused_act.grant_edge, hold.retire_edge, done_grant);
    do_cfg(cfg_table_write(3'(k), refused_set, 2'd3, 0, 12'h000, 8'h00), q, 0, 0, "repair");
    drain();
  endtask

  // COPIES IN EVERY BANK
  // Each bank in turn: a free list whose entry 8 is the one a MIGRATE must take, all four ways of one set written
  // and read back, a copy with single WRITEs next to four burst completions, and a COMMIT while another port keeps
  // the bank's pipeline full of other rows, which must not hold the drain.
  task automatic bank_copy(int k);
    bit [2:0]  c = 3'd2, f = 3'd5, t = 3'd4;
    bit [4:0]  db = 5'(8 + k);
    bit [14:0] r = pick_row(c, db, 3'(k));
    bit [7:0]  s = hash_set(c, db, r) ^ 8'h55;
    rru_req    q, m, reads[$];

    // free list of ten, entry 8 for R
    for (int e = 0; e < 10; e++)
      send(mk_cfg(cfg_free_push(3'(k), e == 8 ? c : 3'(e), e == 8 ? db : 5'(20 + e), 8'(16 * k + e)), 0, "list"));

    // ways 0 to 3 of one set, then a READ of each row
    for (int w = 0; w < 4; w++) begin
      bit [11:0] st = {t, 5'(w + 1), 4'(k)};
      q = mk_cfg(cfg_table_write(3'(k), s, 2'(w), 0, st, 8'(8'ha0 + 4 * k + w)), 0, "way");
      send(q);
      reads.push_back(mk(t, 3'd0, st[8:4], row_of(3'(k), s, st), 5'(w), "wayread"));
    end
    wait_x(q);
    foreach (reads[i]) send(reads[i]);
    foreach (reads[i]) begin
      wait_x(reads[i]);
      check(reads[i].got[1] && reads[i].got[49:35] == {7'h7f, 8'(8'ha0 + 4 * k + i)}, "set_ways_kept",
            $sformatf("bank %0d way %0d {%s}", k, i, show_x(reads[i].got)));
    end

    // data in every burst of R
    for (int b = 0; b < 32; b++) begin
      q = mk(c, 3'd1, db, r, 5'(b), "init");
      send(q);
    end
    wait_retired(q);

    do_cfg(cfg_migrate(c, db, r), m, 0, 0, "migrate");
    expect_code(m, RESP_OK, "migrate_ok");
    check(m.got[49:35] == {7'h7f, 8'(16 * k + 8)}, "migrate_takes_its_entry", $sformatf("bank %0d {%s}", k, show_x(m.got)));

    // WRITEs granted in the last edges before each new burst hold
    m_bank[0] = k; m_ch[0] = c; m_db[0] = db; m_row[0] = r;
    single_writes(2, 0, 3);
    model.gate_bank = -1;
    wait_state(k, ST_COPIED, 300);
    foreach (singles[i])
      $display("COVER bank %0d %s accepted %0d after the completion of burst %0d: granted %0d, copy read %0d", k,
               singles[i].label, singles[i].accept_edge - model.copied_edge[k][singles[i].burst() - 1],
               singles[i].burst() - 1, singles[i].grant_edge, model.read_edge[k][singles[i].burst()]);
    singles.delete();

    // COMMIT under a stream of other rows to the bank
    for (int i = 0; i < 120; i++) begin
      bit [4:0] fdb = 5'(rnd());
      q = mk(f, 3'd0, fdb, pick_row(f, fdb, 3'(k)), 5'(i), "stream");
      q.retire_delay = 5;
      send(q);
    end
    do_cfg(cfg_simple(3'd3, 3'(k)), q, 0, 0, "commit");
    expect_code(q, RESP_OK, "commit_ok");
    tick(30);
    do_cfg(cfg_simple(3'd4, 3'(k)), q, 0, 0, "status");
    check(q.got[49:47] == 3'(ST_DONE) && sendq[f].size() > 0, "drain_ends_under_other_rows",
          $sformatf("bank %0d STATUS %h with %0d stream requests still to send", k, q.got[49:35], sendq[f].size()));
    drain();
  endtask

  task automatic test_bank_copies();
    model.data_check = 1;
    model.rsp_delay_max = 4;
    mig_ready_pct = 100;
    ret_min = 5; ret_max = 5;
    gen_mode = GEN_NONE;
    bring_up();
    enable_unit();
    for (int k = 0; k < NUM_BANKS; k++) bank_copy(k);
  endtask

  task automatic test_migration();
    rru_req    q, wr, rd, act, act2, pre;
    bit [14:0] word, spare;
    longint    commit_x;

    model.data_check = 1;
    model.rsp_delay_max = 4;
    mig_ready_pct = 70;
    ret_min = 20; ret_max = 20;
    bring_up();
    load_table(1);

    m_ch[0] = 3'd2; m_db[0] = 5'd9; m_bank[0] = 5; m_row[0] = pick_row(3'd2, 5'd9, 3'd5);
    m_ch[1] = 3'd6; m_db[1] = 5'd7; m_bank[1] = 1; m_row[1] = pick_row(3'd6, 5'd7, 3'd1);
    // An open row of the generators in either pair would hold the drains as long as it stayed open.
    quiet[m_ch[0]][m_db[0]] = 1;
    quiet[m_ch[1]][m_db[1]] = 1;

    // free lists with entries that must not be used ahead of the right one
    do_cfg(cfg_free_push(3'd5, 3'd2, 5'd10, 8'h41), q);
    do_cfg(cfg_free_push(3'd5, 3'd3, 5'd9, 8'h42), q);
    do_cfg(cfg_free_push(3'd5, 3'd2, 5'd9, 8'h40), q);
    do_cfg(cfg_free_push(3'd1, 3'd6, 5'd7, 8'h50), q);
    enable_unit();
    gen_mode = GEN_ROTATE;

    // data in every burst of both rows
    for (int i = 0; i < 2; i++)
      for (int b = 0; b < 32; b++) begin
        q = mk(m_ch[i], 3'd1, m_db[i], m_row[i], 5'(b), "init");
        q.aligned = 1;
        send(q);
      end
    wait_retired(q);

    // two banks migrating at once
    q = mk_cfg(cfg_migrate(m_ch[0], m_db[0], m_row[0]), 0, "migrate");
    q.aligned = 1; send(q); wait_x(q);
    expect_code(q, RESP_OK, "migrate_ok");
    check(q.got[49:35] == 15'h7f40, "migrate_right_spare", show_x(q.got));
    q = mk_cfg(cfg_migrate(m_ch[1], m_db[1], m_row[1]), 0, "migrate");
    q.aligned = 1; send(q); wait_x(q);
    expect_code(q, RESP_OK, "migrate_ok");
    bg_on = 1;
    fork background_writes(); join_none

    // writes arriving in every cycle around the start of a burst's hold
    write_around_hold(6);
    write_around_hold(19);
    model.gate_bank = -1;
    check(model.mstate[m_bank[1]] != ST_IDLE && model.cur_burst[m_bank[1]] > 0, "two_banks_migrating",
          "the second migration made no progress during the first");

    // read of R right after an unretired mirrored write
    wait_state(m_bank[0], ST_COPIED, 200, 1);
    wr = mk(m_ch[0], 3'd1, m_db[0], m_row[0], 5'd7, "mirrored");
    rd = mk(m_ch[0], 3'd0, m_db[0], m_row[0], 5'd7, "readback");
    send(wr); send(rd);
    wait_retired(rd);
    check(wr.got[17] && wr.got[16:2] == 15'h7f40 && rd.xreq_edge < wr.retire_edge, "read_after_unretired_mirrored_write",
          $sformatf("write {%s} retired %0d, read left %0d", show_x(wr.got), wr.retire_edge, rd.xreq_edge));

    // COMMIT while R is open
    act = mk_open(m_ch[0], m_db[0], m_row[0]);
    send(act); wait_x(act);
    q = mk_cfg(cfg_simple(3'd3, 3'(m_bank[0])), 0, "commit");
    q.aligned = 1; send(q); wait_x(q);
    expect_code(q, RESP_OK, "commit_ok");
    wr = mk(m_ch[0], 3'd1, m_db[0], m_row[0], 5'd3, "openwrite");
    send(wr); wait_x(wr);
    check(wr.got[49:35] == m_row[0] && wr.got[17] && wr.got[16:2] == 15'h7f40 && !wr.got[1], "open_row_write_mirrored",
          show_x(wr.got));
    tick(30);
    pre = mk(m_ch[0], 3'd3, m_db[0], m_row[0], 0, "close");
    act2 = mk_open(m_ch[0], m_db[0], m_row[0], "reopen");
    send(pre); send(act2);
    wait_x(act2);
    check(act2.got[49:35] == 15'h7f40 && act2.got[1] && act2.grant_edge > pre.retire_edge, "drain_activate_held_to_spare",
          $sformatf("{%s} granted %0d, PRECHARGE of the open row granted %0d and retired %0d", show_x(act2.got),
                    act2.grant_edge, pre.grant_edge, pre.retire_edge));
    check(act.retire_edge > pre.xreq_edge, "activate_retired_after_precharge",
          $sformatf("ACTIVATE retired %0d, its PRECHARGE left %0d", act.retire_edge, pre.xreq_edge));
    rd = mk(m_ch[0], 3'd0, m_db[0], m_row[0], 5'd3, "readopen");
    send(rd);
    send(mk(m_ch[0], 3'd3, m_db[0], m_row[0], 0, "close"));
    wait_retired(rd);
    check(rd.got[49:35] == 15'h7f40, "read_after_done_from_spare", show_x(rd.got));

    // COMMIT at the full rate, with every other request at latency 9
    wait_state(m_bank[1], ST_COPIED, 200, 1);
    lat9_skip_key.push_back({m_ch[0], m_db[0], m_row[0]});
    lat9_skip_key.push_back({m_ch[1], m_db[1], m_row[1]});
    lat9_from = edge_now;
    lat9_to = NEVER;
    q = mk_cfg(cfg_simple(3'd3, 3'(m_bank[1])), 0, "commit");
    q.aligned = 1; send(q); wait_x(q);
    expect_code(q, RESP_OK, "commit_ok");
    commit_x = q.xreq_edge;
    wait_state(m_bank[1], ST_DONE, 20, 1);
    lat9_to = edge_now;
    check(edge_now - commit_x <= 80, "commit_done_bound",
          $sformatf("DONE seen %0d edges after the COMMIT left", edge_now - commit_x));
    $display("COVER COMMIT at full rate: DONE seen %0d edges after its xreq, %0d requests at latency 9",
             edge_now - commit_x, lat9_count);
    bg_on = 0;
    tick(30);
    check(lat9_count > 100, "commit_full_rate_latency9", $sformatf("only %0d requests measured around the COMMIT", lat9_count));
    lat9_from = -1; lat9_to = -1;

    // every burst of both rows reads the last write
    for (int i = 0; i < 2; i++)
      for (int b = 0; b < 32; b++) begin
        q = mk(m_ch[i], 3'd0, m_db[i], m_row[i], 5'(b), "final");
        q.aligned = 1;
        send(q);
      end
    wait_retired(q);
    check(q.got[1] && q.got[49:35] == 15'h7f50, "final_reads_from_spare", show_x(q.got));
    gen_mode = GEN_NONE;
    close_gen_rows();
    drain();
    $display("COVER migration: %0d mirrored writes, %0d held write cycles, %0d reads checked",
             model.writes_mirrored, model.writes_held, model.reads_checked);
    quiet_holds();
    drain_behind_credits();
    drain_behind_other_row();
  endtask

  // CHANNEL 1 IN EVERY TRACKER ENTRY
  // An entry's hold query compares its channel with the key's. Channel 1 is migrated in every bank, and the four
  // rounds put the only WRITE to some burst of R in each of the 105 entries in turn.
  task automatic test_query_entries();
    int start[4] = '{0, 32, 64, CREDITS - 32};

    model.data_check = 1;
    model.rsp_delay_max = 4;
    mig_ready_pct = 100;
    bring_up();
    enable_unit();
    foreach (start[i]) migrate_full_trackers(0, start[i], 1, 8'(8'h40 + 8 * i));
    $display("COVER query_entries: R in channel 1 of every bank, the WRITE to a held burst alone in each of entries 0 to %0d",
             CREDITS - 1);
    drain();
  endtask

  // TRACKER
  // Tag of slot j on channel c in a round: the channel in bits 9:7, so another channel's tags are never this one's
  function automatic bit [11:0] round_tag(int j, int c, bit invert);
    return {2'b00, 3'(c), 7'(j)} ^ (invert ? 12'hfff : 12'h000);
  endfunction

  // One fill of every bank with retires held, slot j of bank k from channel (j + r + k) mod 8. Each request comes
  // right behind two retires on its own channel that match nothing: a tag that another channel holds, then the
  // request's own tag.
  task automatic tracker_round(int r, bit invert);
    rru_req list[NUM_BANKS][$];
    longint base = edge_now + 8;
    int     n;

    while (edge_now <= base + 8 * CREDITS) begin
      longint d = edge_now - base;
      if ((d + 5) % 8 == 0 && (d + 5) / 8 <= CREDITS) begin
        int j = (d + 5) / 8;
        for (int k = 0; k < NUM_BANKS; k++) begin
          int c = (j + r + k) % NUM_CH;
          if (j > 0) stale_tags[c].push_back(round_tag(j - 1, (c + 1) % NUM_CH, invert));
          stale_tags[c].push_back(round_tag(j, c, invert));
        end
      end
      if ((d + 2) % 8 == 0 && (d + 2) / 8 <= CREDITS) begin
        int j = (d + 2) / 8;
        for (int k = 0; k < NUM_BANKS; k++) begin
          int       c = (j + r + k) % NUM_CH;
          bit [4:0] db = 5'(rnd());
          rru_req   q;
          tag_next[c] = round_tag(j, c, invert);
          q = mk(c, 3'(j % 2), db, pick_row(3'(c), db, 3'(k)), 5'(rnd()), "round");
          q.retire_hold = 1;
          q.not_before = base + 8 * j;
          send(q);
          list[k].push_back(q);
        end
      end
      tick();
    end
    tick(30);
    for (int k = 0; k < NUM_BANKS; k++) begin
      n = 0;
      foreach (list[k][i]) if (list[k][i].xreq_edge >= 0) n++;
      check(n == CREDITS, "tracker_round_credits",
            $sformatf("round %0d: bank %0d granted %0d of %0d requests with retires held", r, k, n, list[k].size()));
      foreach (list[k][i]) list[k][i].retire_hold = 0;
    end
    drain();
  endtask

  task automatic test_tracker();
    rru_req q, list[$];
    int     k = 5, c = 2, n;
    int     steady[$];
    model.data_check = 0;
    ret_min = 20; ret_max = 20;
    stuck_limit = 2000;
    bring_up();
    enable_unit();

    // every entry with every channel and both values of each tag bit
    for (int r = 0; r < 2 * NUM_CH; r++) tracker_round(r, r >= NUM_CH);

    // retires held back: exactly CREDITS grants
    for (int i = 0; i < CREDITS + 4; i++) begin
      bit [4:0] db = 5'(rnd());
      q = mk(c, 3'd0, db, pick_row(3'(c), db, 3'(k)), 0, "full");
      q.retire_hold = 1;
      send(q);
      list.push_back(q);
    end
    tick(CREDITS + 60);
    n = 0;
    foreach (list[i]) if (list[i].xreq_edge >= 0) n++;
    check(n == CREDITS, "tracker_grants_exactly_credits", $sformatf("%0d of %0d requests granted with no retire", n, list.size()));
    begin
      longint r;
      list[3].retire_hold = 0;
      wait_retired(list[3]);
      r = list[3].retire_edge;
      wait_x(list[CREDITS]);
      check(list[CREDITS].grant_edge == r + CREDIT_LAG, "tracker_credit_six_edges",
            $sformatf("retire at %0d, next grant at %0d", r, list[CREDITS].grant_edge));
      $display("COVER retire at %0d, request %0d left at %0d", r, CREDITS, list[CREDITS].xreq_edge);
    end
    foreach (list[i]) list[i].retire_hold = 0;
    drain();

    // steady pattern: one acceptance and one retire a cycle with N outstanding, all on one channel
    // A request accepted at a is granted at a + 2 and retired at a + N. At a grant, N - 2 requests are granted and
    // not retired and five retires are still on their way back, which leaves CREDITS - 3 - N credits, so stalls
    // start at N = CREDITS - 3. Tags are 12 bits, so one channel can hold that many.
    steady = '{TRACKER_DEPTH, CREDITS - 6, CREDITS - 5, CREDITS - 4, CREDITS - 3};
    foreach (steady[j]) begin
      int stalls = 0;
      list.delete();
      steady_n = steady[j];
      for (int i = 0; i < 160; i++) begin
        bit [4:0] db = 5'(rnd());
        q = mk(3, 3'd0, db, pick_row(3'd3, db, 3'd6), 0, "steady");
        send(q);
        list.push_back(q);
      end
      foreach (list[i]) wait_x(list[i]);
      foreach (list[i]) if (list[i].xreq_edge - list[i].accept_edge != 9) stalls++;
      if (steady_n < CREDITS - 3)
        check(stalls == 0, "tracker_steady_no_stall",
              $sformatf("%0d stalls with %0d outstanding", stalls, steady_n));
      else
        check(stalls > 0, "tracker_steady_stalls_beyond",
              $sformatf("no stall with %0d outstanding", steady_n));
      $display("COVER steady pattern with %0d outstanding: %0d requests waited", steady_n, stalls);
      drain();
      steady_n = 0;
    end

    // a reset with every entry of every bank in use, then retires of all the discarded tags
    list.delete();
    for (int i = 0; i <= CREDITS; i++)
      for (int b = 0; b < NUM_BANKS; b++) begin
        bit [2:0] ch = 3'((i + b) % NUM_CH);
        bit [4:0] db = 5'(rnd());
        q = mk(ch, 3'(i % 4 == 1), db, pick_row(ch, db, 3'(b)), 5'(i), "full");
        q.retire_hold = 1;
        send(q);
        list.push_back(q);
      end
    tick(CREDITS + 60);
    n = 0;
    foreach (list[i]) if (list[i].xreq_edge >= 0) n++;
    check(n == NUM_BANKS * CREDITS, "tracker_full_before_reset", $sformatf("%0d requests granted", n));
    bring_up();
    for (int i = 0; i < NUM_CH; i++) foreach (discarded_tags[i][j]) stale_tags[i].push_back(discarded_tags[i][j]);
    enable_unit();
    n = 0;
    while (n < 200) begin
      bit busy = 0;
      for (int i = 0; i < NUM_CH; i++) if (stale_tags[i].size() > 0) busy = 1;
      if (!busy) break;
      tick();
      n++;
    end
    tick(10);
    for (int r = 0; r < 2; r++) tracker_round(r, r);
  endtask

  // RETIRE BURST
  // Bank k grants count READs to the channels' open rows, spread over the channels and none retired. From edge r
  // every channel retires one of them at each edge, while one more READ of each channel is at its port head. A
  // late head is accepted at r - 1 and so first arbitrated at r + 1. Returns r and the first grant of a head.
  task automatic retire_burst_round(int k, int count, bit late, bit [4:0] db[NUM_CH], bit [14:0] row[NUM_CH],
                                    output longint r, output longint first);
    rru_req held[NUM_CH][$], heads[$];
    int     granted = 0, off_time = 0;
    string  grants = "";

    for (int i = 0; i < count; i++) begin
      int     c = i % NUM_CH;
      rru_req q = mk(c, 3'd0, db[c], row[c], 5'(i / NUM_CH), "held");
      q.retire_hold = 1;
      send(q);
      held[c].push_back(q);
    end
    foreach (held[c]) if (held[c].size() > 0) wait_x(held[c][held[c].size() - 1], 400);
    foreach (held[c, i]) granted += held[c][i].xreq_edge >= 0;
    check(granted == count, "retire_burst_all_granted",
          $sformatf("bank %0d granted %0d of %0d READs with no retire", k, granted, count));

    r = edge_now + 10;
    for (int c = 0; c < NUM_CH; c++) begin
      rru_req q = mk(c, 3'd0, db[c], row[c], 5'd31, "head");
      if (late) q.not_before = r - 1;
      send(q);
      heads.push_back(q);
    end
    foreach (held[c, i]) begin
      held[c][i].retire_due = r + i;
      held[c][i].retire_hold = 0;
    end

    first = NEVER;
    foreach (heads[i]) begin
      wait_x(heads[i], 400);
      if (heads[i].grant_edge >= 0 && heads[i].grant_edge < first) first = heads[i].grant_edge;
      grants = {grants, $sformatf(" %0d", heads[i].grant_edge - r)};
    end
    foreach (held[c]) if (held[c].size() > 0) wait_retired(held[c][held[c].size() - 1], 100);
    foreach (held[c, i]) off_time += held[c][i].retire_edge != r + i;
    check(off_time == 0, "retire_burst_retire_edges",
          $sformatf("%0d of %0d held READs not retired at their edge", off_time, count));
    foreach (heads[i]) wait_retired(heads[i], 100);
    $display("COVER retire burst in bank %0d: %0d held, heads %0s, granted at r +%0s", k, count,
             late ? "accepted at r - 1" : "waiting before r", grants);
  endtask

  task automatic test_retire_burst();
    int        k = 4;
    bit [4:0]  db[NUM_CH];
    bit [14:0] row[NUM_CH];
    longint    r, first;
    string     counts = "";
    model.data_check = 0;
    ret_min = 1; ret_max = 1;
    bring_up();
    enable_unit();

    for (int c = 0; c < NUM_CH; c++) begin
      db[c] = 5'(rnd());
      row[c] = pick_row(3'(c), db[c], 3'(k));
      send(mk_open(c, db[c], row[c]));
    end

    // 70 held, so 62 outstanding at r + 1 with credits to spare
    retire_burst_round(k, 70, 1, db, row, r, first);
    check(first == r + 1, "retire_burst_first_grant",
          $sformatf("retires from %0d, first waiting READ granted at %0d, due at %0d", r, first, r + 1));
    $display("COVER 70 held: outstanding %0d at r + 1, first waiting READ granted at r + %0d", model.outstanding(k, r + 1),
             first - r);

    // every credit held, so the heads wait until the first retires' credits return at r + CREDIT_LAG
    retire_burst_round(k, CREDITS, 0, db, row, r, first);
    check(first == r + CREDIT_LAG, "retire_burst_boundary_grant",
          $sformatf("retires from %0d, first waiting READ granted at %0d, due at %0d", r, first, r + CREDIT_LAG));
    for (longint t = r; t <= r + CREDIT_LAG; t++) counts = {counts, $sformatf(" %0d", model.outstanding(k, t))};
    $display("COVER %0d held: outstanding at r to r + %0d:%0s; first waiting READ granted at r + %0d", CREDITS,
             CREDIT_LAG, counts, first - r);
    $display("COVER %0d edges of waiting for a credit, at least %0d outstanding at each", model.stalls_seen,
             model.stall_least);

    for (int c = 0; c < NUM_CH; c++) send(mk(c, 3'd3, db[c], row[c], 0, "close"));
    drain();
  endtask

  // PARITY
  task automatic test_parity();
    rru_req q;
    bit [14:0] word, spare;
    int k = 4;
    model.data_check = 0;
    ret_min = 2; ret_max = 10;
    bring_up();
    enable_unit();
    for (int w = 0; w < 4; w++) begin
      bit [7:0]  s = 8'(16 * w + 3);
      bit [11:0] t[4];
      for (int i = 0; i < 4; i++) begin
        t[i] = {3'(i + 1), 5'(w + 2), 4'(i)};
        do_cfg(cfg_table_write(3'(k), s, 2'(i), i == w, t[i], 8'(i + 4 * w)), q, 0, 0, "tw");
      end
      if (w == 0) begin
        status(k, word, spare);
        check(word[0] == 0, "status_parity_clear_before_lookup", $sformatf("STATUS %h", word));
      end
      for (int i = 0; i < 4; i++) begin
        q = mk(i + 1, 3'(i % 4), t[i][8:4], row_of(3'(k), s, t[i]), 0, "par");
        send(q); wait_x(q);
        expect_code(q, RESP_PARITY, "parity_any_way");
      end
      q = mk(7, 3'd1, 5'd30, row_of(3'(k), s, {3'd7, 5'd30, 4'd5}), 0, "parmiss");
      send(q); wait_x(q);
      expect_code(q, RESP_PARITY, "parity_on_miss");
    end
    status(k, word, spare);
    check(word[0] == 1, "status_parity_seen", $sformatf("STATUS %h", word));
    status(2, word, spare);
    check(word[0] == 0, "status_parity_other_bank", $sformatf("STATUS %h", word));
    begin
      bit [11:0] m = {3'd5, 5'd11, 4'd1};
      do_cfg(cfg_free_push(3'(k), 3'd5, 5'd11, 8'd200), q);
      do_cfg(cfg_migrate(3'd5, 5'd11, row_of(3'(k), 8'd3, m)), q, 0, 0, "migrate");
      expect_code(q, RESP_PARITY, "migrate_parity");
      do_cfg(cfg_table_write(3'(k), 8'd3, 2'd0, 0, 12'h222, 8'd9), q, 0, 0, "repair");
      q = mk(2, 3'd0, 5'd2, row_of(3'(k), 8'd3, {3'd2, 5'd2, 4'd1}), 0, "repaired");
      send(q); wait_x(q);
      check(!q.got[0] && q.got[1], "parity_cleared_by_rewrite", show_x(q.got));
    end
    drain();
  endtask

  // RESET
  task automatic stale_retires();
    for (int c = 0; c < NUM_CH; c++)
      foreach (discarded_tags[c][i]) if (i < 4) stale_tags[c].push_back(discarded_tags[c][i]);
  endtask

  task automatic reopen_after_reset(string name);
    rru_req q0, q1;
    int     n = 0;
    bit [14:0] word, spare;
    first_cycle_hits = 0;
    first_cycle_check = 1;
    while (port0_open < 0 && n < 400) begin tick(); n++; end
    stale_retires();
    while (drv[0] != null && n < 800) begin tick(); n++; end
    q1 = mk_cfg(cfg_simple(3'd4, 3'd3), 0, "status_behind");
    send(q1);
    wait_x(q1);
    expect_code(q1, RESP_OK, "config_behind_waiting_read");
    enable_unit();
    tick(20);
    first_cycle_check = 0;
    $display("COVER %s: port 0 open at %0d, %0d ports took a request in their first open edge", name,
             port0_open - high_first, first_cycle_hits);
    check(first_cycle_hits == NUM_CH, "access_in_first_open_cycle",
          $sformatf("%0d of 8 ports took their waiting request in the first open edge", first_cycle_hits));
  endtask

  // The host maps R to S after a reset exactly when a COMMIT sent after COPIED was accepted.
  task automatic host_reload(int k, int way);
    rru_req q;
    bit [22:0] h = host_row[k];
    if (!host_mapped[k]) return;
    do_cfg(cfg_table_write(3'(k), hash_set(h[22:20], h[19:15], h[14:0]), 2'(way), 0,
                           hash_stag(h[22:20], h[19:15], h[14:0]), host_spare[k][7:0]), q, 0, 0, "reload");
  endtask

  // The host waits for the data path to finish what was sent before a reset.
  task automatic host_wait_data_path(int limit = 2000);
    int n = 0;
    while ((late_exec.size() > 0 || model.stale_pending()) && n < limit) begin tick(); n++; end
  endtask

  // Port 0 open again, the host's table entries back, stale retires sent and the unit enabled
  task automatic reopen_host(int reload);
    int        n = 0;
    bit [19:0] e;
    while (port0_open < 0 && n < 400) begin tick(); n++; end
    tick();
    stale_retires();
    for (int i = 0; i < reload; i++) add_remap(i % NUM_CH, (3 * i) % NUM_BANKS, 100 + i, e, 1);
    enable_unit();
  endtask

  task automatic present_all(ref rru_req waiting[$]);
    // a request waits on every port; port 0 holds a READ
    gen_mode = GEN_NONE;
    for (int c = 0; c < NUM_CH; c++) begin
      bit [4:0]  db = 5'(rnd());
      bit [2:0]  k = 3'(rnd());
      bit [14:0] row = pick_row(3'(c), db, k);
      rru_req q = mk(c, c == 0 ? 3'd0 : 3'd1, db, row, 0, c == 0 ? "waitread" : "wait");
      waiting.push_back(q);
      send(q);
    end
  endtask

  task automatic test_reset();
    rru_req    q, waiting[$], m;
    bit [14:0] word, spare;
    bit [14:0] r;
    model.data_check = 1;
    ret_min = 20; ret_max = 20;
    bring_up();
    load_table(1);
    enable_unit();

    // reset in mid-traffic, every port presenting a request at the reset edge
    gen_mode = GEN_ROTATE;
    tick(200);
    begin
      bit [4:0] db = 5'(rnd());
      send(mk(0, 3'd0, db, pick_row(3'd0, db, 3'd2), 0, "waitread"));
    end
    rst_req = 1;
    tick(1);
    gen_mode = GEN_NONE;
    tick(1);
    check(all_valid_at_reset, "reset_with_every_port_valid", "not every port was presenting a request at the reset edge");
    for (int c = 0; c < NUM_CH; c++) if (drv[c] != null) waiting.push_back(drv[c]);
    tick(6);
    rst_req = 0;
    reopen_after_reset("reset in mid-traffic");
    foreach (waiting[i]) begin
      wait_x(waiting[i]);
      if (waiting[i].port == 0 && !waiting[i].is_cfg())
        expect_code(waiting[i], RESP_NOT_ENABLED, "waiting_read_not_enabled");
    end
    close_gen_rows();
    drain();

    // reset in mid-copy, with late answers of the data path
    begin
      bit [14:0] row = pick_row(3'd1, 5'd4, 3'd3);
      rru_req    pre[$];
      for (int b = 0; b < 32; b++) begin
        q = mk(1, 3'd1, 5'd4, row, 5'(b), "init");
        send(q);
      end
      wait_retired(q);
      do_cfg(cfg_free_push(3'd3, 3'd1, 5'd4, 8'd33), q);
      model.rsp_delay_max = 12;
      do_cfg(cfg_migrate(3'd1, 5'd4, row), m, 0, 0, "migrate");
      expect_code(m, RESP_OK, "migrate_ok");
      while (!(model.cur_burst[3] >= 10 && model.rsp_ready.size() > 0)) tick();
      $display("COVER reset in mid-copy at burst %0d of bank 3", model.cur_burst[3]);
      waiting.delete();
      present_all(waiting);
      rst_req = 1;
      tick(2);
      // the data path answers after the reset
      for (int i = 0; i < model.rsp_ready.size(); i++) model.rsp_ready[i] = edge_now + 20 + 3 * i;
      $display("COVER %0d answers of the data path arrive after the reset", model.rsp_ready.size());
      tick(7);
      rst_req = 0;
      reopen_after_reset("reset in mid-copy");
      foreach (waiting[i]) wait_x(waiting[i]);
      status(3, word, spare);
      check(word == 0, "migration_lost_on_reset", $sformatf("STATUS %h after a reset in mid-copy", word));
      model.rsp_delay_max = 4;
      drain();
    end

    // reset between COMMIT and DONE, then the host maps R to S
    begin
      bit [14:0] row = pick_row(3'd4, 5'd12, 3'd6);
      rru_req    act;
      for (int b = 0; b < 32; b++) begin
        q = mk(4, 3'd1, 5'd12, row, 5'(b), "init");
        send(q);
      end
      wait_retired(q);
      do_cfg(cfg_free_push(3'd6, 3'd4, 5'd12, 8'd44), q);
      do_cfg(cfg_migrate(3'd4, 5'd12, row), m, 0, 0, "migrate");
      expect_code(m, RESP_OK, "migrate_ok");
      act = mk_open(4, 5'd12, row);
      send(act);
      wait_state(6, ST_COPIED, 200);
      do_cfg(cfg_simple(3'd3, 3'd6), q, 0, 0, "commit");
      expect_code(q, RESP_OK, "commit_ok");
      for (int b = 0; b < 32; b += 5) begin
        q = mk(4, 3'd1, 5'd12, row, 5'(b), "drainwrite");
        send(q);
      end
      wait_x(q);
      status(6, word, spare);
      check(word[14:12] == ST_DRAIN, "reset_between_commit_and_done", $sformatf("STATUS %h before the reset", word));
      waiting.delete();
      present_all(waiting);
      rst_req = 1;
      tick(8);
      rst_req = 0;
      reopen_after_reset("reset between COMMIT and DONE");
      foreach (waiting[i]) wait_x(waiting[i]);
      host_reload(6, 0);
      send(mk_open(4, 5'd12, row));
      for (int b = 0; b < 32; b++) begin
        q = mk(4, 3'd0, 5'd12, row, 5'(b), "afterreset");
        send(q);
      end
      send(mk(4, 3'd3, 5'd12, row, 0, "close"));
      wait_retired(q);
      check(q.got[49:35] == {7'h7f, 8'd44}, "remapped_after_reset", show_x(q.got));
      drain();
    end

    // COMMIT in COPY is refused, and a COMMIT sent in COPY that a reset catches leaves R unmapped
    begin
      int        k = 2;
      bit [2:0]  c = 3'd7;
      bit [4:0]  db = 5'd21;
      bit [14:0] row = pick_row(c, db, 3'(k));
      rru_req    cm, rd;
      send(mk_open(c, db, row));
      for (int b = 0; b < 32; b++) begin
        q = mk(c, 3'd1, db, row, 5'(b), "init");
        send(q);
      end
      send(mk(c, 3'd3, db, row, 0, "close"));
      wait_retired(q);
      do_cfg(cfg_free_push(3'(k), c, db, 8'd88), q);
      model.rsp_delay_max = 12;
      do_cfg(cfg_migrate(c, db, row), m, 0, 0, "migrate");
      expect_code(m, RESP_OK, "migrate_ok");
      cm = mk_cfg(cfg_simple(3'd3, 3'(k)), 0, "early_commit");
      cm.probe = 1;
      send(cm);
      wait_x(cm);
      expect_code(cm, RESP_NOT_COPIED, "commit_not_copied_in_copy");
      cm = mk_cfg(cfg_simple(3'd3, 3'(k)), 0, "early_commit");
      cm.probe = 1;
      cm.reset_on_accept = 1;
      send(cm);
      while (!rst_req) tick();
      $display("COVER COMMIT accepted at %0d in COPY at burst %0d, reset from %0d", cm.accept_edge, model.cur_burst[k], cm.accept_edge + 1);
      tick(8);
      rst_req = 0;
      reopen_host(4);
      check(cm.xreq_edge < 0 && cm.discarded, "commit_lost_in_reset",
            $sformatf("COMMIT accepted %0d before the reset left at %0d", cm.accept_edge, cm.xreq_edge));
      status(k, word, spare);
      check(word[14:12] == ST_IDLE && word[11:6] == 0, "status_idle_after_commit_reset", $sformatf("STATUS %h", word));
      host_reload(k, 0);
      send(mk_open(c, db, row));
      for (int b = 0; b < 32; b++) begin
        rd = mk(c, 3'd0, db, row, 5'(b), "afterreset");
        send(rd);
      end
      send(mk(c, 3'd3, db, row, 0, "close"));
      wait_retired(rd);
      check(!host_mapped[k] && !rd.got[1] && rd.got[49:35] == row, "host_maps_after_copied_only",
            $sformatf("host mapping %0b, READ of R after the reset {%s}", host_mapped[k], show_x(rd.got)));
      model.rsp_delay_max = 4;
      drain();
    end

    // a row left open by the reset, then a migration of another row of its pair in the same bank
    begin
      int        k = 5;
      bit [2:0]  c = 3'd6;
      bit [4:0]  db = 5'd17;
      bit [14:0] other = pick_row(c, db, 3'(k));
      bit [14:0] row = pick_row(c, db, 3'(k));
      rru_req    act, cm, st, reopen;
      longint    reset_at;
      while (row == other) row = pick_row(c, db, 3'(k));
      act = mk_open(c, db, other, "left_open");
      send(act);
      wait_x(act);
      expect_code(act, RESP_OK, "left_open_executed");
      tick(2);
      rst_req = 1;
      tick(8);
      rst_req = 0;
      reset_at = reset_first;
      reopen_host(4);
      host_wait_data_path();

      do_cfg(cfg_free_push(3'(k), c, db, 8'd55), q);
      do_cfg(cfg_migrate(c, db, row), m, 0, 0, "migrate");
      expect_code(m, RESP_OK, "migrate_ok");
      wait_state(k, ST_COPIED, 200);
      do_cfg(cfg_simple(3'd3, 3'(k)), cm, 0, 0, "commit");
      expect_code(cm, RESP_OK, "commit_ok");

      // With nothing to R outstanding and the map clear, DONE comes by the 13th edge after the COMMIT's grant,
      // so a STATUS granted from the 10th edge reports it.
      st = mk_cfg(cfg_simple(3'd4, 3'(k)), 0, "status");
      st.not_before = cm.grant_edge + 10 - ACCEPT_TO_G;
      send(st);
      wait_x(st);
      check(st.got[49:47] == 3'(ST_DONE), "reset_clears_open_rows",
            $sformatf("STATUS %h granted %0d edges after the COMMIT, row %h of ch %0d bank %0d was open at the reset at %0d",
                      st.got[49:35], st.grant_edge - cm.grant_edge, other, c, db, reset_at));

      // no hold is left after DONE, so the ACTIVATE of R meets no contention
      reopen = mk_open(c, db, row, "reopen");
      send(reopen);
      wait_x(reopen, 40);
      check(reopen.xreq_edge >= 0 && reopen.xreq_edge - reopen.accept_edge == 9 && !reopen.got[0] && reopen.got[1]
            && reopen.got[49:35] == m.got[49:35], "reset_open_rows_activate_to_spare",
            $sformatf("ACTIVATE of R accepted %0d left %0d {%s}, S %h", reopen.accept_edge, reopen.xreq_edge,
                      show_x(reopen.got), m.got[49:35]));
      $display("COVER row %h of ch %0d bank %0d open in bank %0d at the reset at %0d; COMMIT for row %h granted %0d, STATUS %h granted %0d, ACTIVATE of R granted %0d",
               other, c, db, k, reset_at, row, cm.grant_edge, st.got[49:35], st.grant_edge, reopen.grant_edge);
      send(mk(c, 3'd3, db, row, 0, "close"));
      drain();
    end

    // a WRITE that left before a reset and is executed late, then a new migration of its row
    begin
      int        k = 0;
      bit [2:0]  c = 3'd3;
      bit [4:0]  db = 5'd6;
      bit [14:0] row = pick_row(c, db, 3'(k));
      rru_req    wr, rd;
      send(mk_open(c, db, row));
      wr = mk(c, 3'd1, db, row, 0, "late_write");
      wr.retire_hold = 1;
      send(wr);
      wait_x(wr);
      tick(2);
      wr.exec_at = edge_now + 500;
      rst_req = 1;
      tick(8);
      rst_req = 0;
      reopen_host(4);
      $display("COVER WRITE left at %0d, reset at %0d, unit enabled at %0d, WRITE executed at %0d",
               wr.xreq_edge, reset_first, enable_accept, wr.exec_at);
      host_wait_data_path();
      do_cfg(cfg_free_push(3'(k), c, db, 8'd77), q);
      do_cfg(cfg_migrate(c, db, row), m, 0, 0, "migrate");
      expect_code(m, RESP_OK, "migrate_ok");
      while (model.read_edge[k][0] < 0 && model.mstate[k] == ST_COPY) tick();
      check(model.beat_data[k][0][127:96] == wr.token, "copy_after_reset_sees_write",
            $sformatf("copy read of burst 0 at %0d returned token %0d, WRITE %0d executed %0d",
                      model.read_edge[k][0], model.beat_data[k][0][127:96], wr.token, wr.exec_at));
      wait_state(k, ST_COPIED, 200);
      do_cfg(cfg_simple(3'd3, 3'(k)), q, 0, 0, "commit");
      expect_code(q, RESP_OK, "commit_ok");
      wait_state(k, ST_DONE, 20);
      send(mk_open(c, db, row));
      rd = mk(c, 3'd0, db, row, 0, "readback");
      send(rd);
      send(mk(c, 3'd3, db, row, 0, "close"));
      wait_retired(rd);
      check(rd.got[1] && rd.got[49:35] == m.got[49:35], "late_write_read_from_spare", show_x(rd.got));
      drain();
    end

    // credits after stale retires: still exactly CREDITS
    begin
      rru_req list[$];
      int     n = 0;
      stuck_limit = 2000;
      for (int i = 0; i < CREDITS + 2; i++) begin
        bit [4:0] db = 5'(rnd());
        q = mk(5, 3'd0, db, pick_row(3'd5, db, 3'd2), 0, "full");
        q.retire_hold = 1;
        send(q);
        list.push_back(q);
      end
      tick(CREDITS + 40);
      foreach (list[i]) if (list[i].xreq_edge >= 0) n++;
      check(n == CREDITS, "stale_retires_ignored", $sformatf("%0d requests granted with no retire after stale retires", n));
      foreach (list[i]) list[i].retire_hold = 0;
      drain();
    end
  endtask

  // REFRESH
  task automatic test_refresh();
    rru_req q;
    model.data_check = 0;
    bring_up();
    enable_unit();
    tick(400);
    do_cfg(cfg_refresh(1, 16'd40, 16'd100), q, 0, 0, "refresh");
    tick(500);
    do_cfg(cfg_refresh(1, 16'd3, 16'd4), q, 0, 0, "refresh");
    tick(150);
    do_cfg(cfg_refresh(0, 16'd5, 16'd9), q, 0, 0, "refresh");
    tick(100);
    do_cfg(cfg_refresh(1, 16'd1, 16'd0), q, 0, 0, "refresh");
    tick(60);
    do_cfg(cfg_refresh(1, 16'd7, 16'd2), q, 0, 0, "refresh");
    tick(120);
    reset_unit(12);
    tick(420);
    do_cfg(cfg_refresh(1, 16'd9, 16'd13), q, 0, 0, "refresh");
    tick(200);
    tick(REF_DELAY + 2);
    foreach (rchk[c])
      $display("COVER refresh ch %0d: %0d spare-region and %0d other commands, %0d deferred a cycle",
               c, rchk[c].spare_cmds, rchk[c].rest_cmds, rchk[c].deferred);
    check(rchk[0].deferred > 0, "refresh_deferral_seen", "no refresh of the rest was deferred behind the spare region");
  endtask

  // RELAXED RATE PER CHANNEL
  task automatic wait_rest_command(int c, int limit = 400);
    int n = 0;
    do begin tick(); n++; end
    while (!(ref_valid[c] === 1'b1 && ref_data[c*REF_W + REF_W - 1] === 1'b0) && n < limit);
    check(n < limit, "refresh_mask_rest_command", $sformatf("no refresh of the rest on ch %0d within %0d edges", c, limit));
  endtask

  // The channels in relaxed_set must load only the relaxed interval over the next edges, the others only the
  // standard one. Counting starts once the checker, which runs REF_DELAY behind, is past the setting's lag.
  task automatic mask_phase(string what, bit [7:0] relaxed_set, int edges);
    int relaxed_from[NUM_CH], standard_from[NUM_CH];
    tick(REF_DELAY + REFRESH_LAG + 2);
    foreach (rchk[c]) begin
      relaxed_from[c] = rchk[c].rest_relaxed;
      standard_from[c] = rchk[c].rest_standard;
    end
    tick(edges);
    tick(REF_DELAY + 2);
    foreach (rchk[c]) begin
      int relaxed = rchk[c].rest_relaxed - relaxed_from[c];
      int standard = rchk[c].rest_standard - standard_from[c];
      check(relaxed_set[c] ? (relaxed > 0 && standard == 0) : (standard > 0 && relaxed == 0), "refresh_mask_rate",
            $sformatf("%s: ch %0d loaded %0d relaxed and %0d standard intervals, expected %s only", what, c, relaxed,
                      standard, relaxed_set[c] ? "relaxed" : "standard"));
    end
  endtask

  task automatic refresh_cfg(bit [39:0] data, string label);
    rru_req q;
    do_cfg(data, q, 0, 0, label);
    expect_code(q, RESP_OK, "refresh_ok");
  endtask

  task automatic test_refresh_mask();
    model.data_check = 0;
    bring_up();
    enable_unit();

    // mask form alone, relaxed rate still off
    refresh_cfg(cfg_refresh_mask(8'h5a), "mask");
    tick(300);

    // interval form keeps the mask; p[8:1] of it is 8'h38
    refresh_cfg(cfg_refresh(1, 16'd24, 16'd56), "refresh");
    mask_phase("mask 5a", 8'h5a, 240);

    refresh_cfg(cfg_refresh_mask(8'ha5), "mask");
    mask_phase("mask a5", 8'ha5, 240);

    refresh_cfg(cfg_refresh(1, 16'd20, 16'd47), "refresh");
    mask_phase("intervals 20 and 47 under mask a5", 8'ha5, 200);

    // the mask form with p[33:9] set as an interval write would read them: enable 0, standard 3, relaxed 255
    refresh_cfg(cfg_refresh_mask(8'h3c, {1'b0, 16'd3, 8'hff}), "mask");
    mask_phase("mask 3c, other bits set", 8'h3c, 200);

    refresh_cfg(cfg_refresh(0, 16'd30, 16'd70), "refresh");
    mask_phase("relaxed rate off under mask 3c", 8'h00, 200);
    refresh_cfg(cfg_refresh(1, 16'd30, 16'd70), "refresh");
    mask_phase("relaxed rate back on under mask 3c", 8'h3c, 240);

    // masks written in mid-count; the count that runs keeps its interval
    refresh_cfg(cfg_refresh(1, 16'd20, 16'd150), "refresh");
    refresh_cfg(cfg_refresh_mask(8'hff), "mask");
    tick(200);
    wait_rest_command(3);
    tick(60);
    refresh_cfg(cfg_refresh_mask(8'h00), "mask");
    mask_phase("mask 00 written in mid-count", 8'h00, 200);
    wait_rest_command(6);
    tick(8);
    refresh_cfg(cfg_refresh_mask(8'hf0), "mask");
    refresh_cfg(cfg_refresh_mask(8'h0f), "mask");
    mask_phase("masks f0 then 0f within one count", 8'h0f, 400);

    // reset in mid-count with the mask at 0f; the mask is all ones again
    wait_rest_command(1);
    tick(40);
    reset_unit(10);
    while (port0_open < 0) tick();
    tick();
    enable_unit();
    refresh_cfg(cfg_refresh(1, 16'd22, 16'd52), "refresh");
    mask_phase("after a reset in mid-count", 8'hff, 240);
    refresh_cfg(cfg_refresh_mask(8'h81), "mask");
    mask_phase("mask 81 after the reset", 8'h81, 240);

    foreach (rchk[c])
      $display("COVER refresh mask ch %0d: %0d rest commands, %0d at the relaxed and %0d at the standard interval",
               c, rchk[c].rest_cmds, rchk[c].rest_relaxed, rchk[c].rest_standard);
  endtask

  // OPEN ROWS
  // Request i of a port, counted from 0, in a list handed to the ports at edge t0 is on xreq by t0 + 8i + 18: two
  // edges to its acceptance, two more to its first arbitration, at most eight cycles of round robin for it and for
  // each request ahead of it in its port, and seven edges from grant to xreq. No request waits for a credit. An
  // ACTIVATE takes none, and a PRECHARGE retired at the edge after its xreq frees its credit for a grant 14 edges
  // after its own, so with one grant a cycle at most 14 of the bank's CREDITS are ever taken.
  function automatic longint leave_by(longint t0, int i);
    return t0 + 8 * i + 18;
  endfunction

  task automatic leave_in_bound(ref rru_req list[$], input longint t0, output int late, output longint margin);
    int rank[$];
    int count[NUM_CH];
    int most = 0;
    late = 0;
    margin = NEVER;
    foreach (count[c]) count[c] = 0;
    foreach (list[i]) begin
      rank.push_back(count[list[i].port]);
      count[list[i].port]++;
      if (count[list[i].port] > most) most = count[list[i].port];
    end
    while (edge_now < leave_by(t0, most - 1)) tick();
    foreach (list[i]) begin
      rru_req q = list[i];
      bit     ok = q.xreq_edge >= 0 && q.xreq_edge <= leave_by(t0, rank[i]);
      late += !ok;
      if (ok && leave_by(t0, rank[i]) - q.xreq_edge < margin) margin = leave_by(t0, rank[i]) - q.xreq_edge;
      check(ok, "request_leaves", $sformatf("%0s on port %0d, number %0d of its port, due on xreq by %0d, left at %0d",
                                            q.label, q.port, rank[i], leave_by(t0, rank[i]), q.xreq_edge));
    end
  endtask

  // Every channel opens a row in each of its DRAM banks, all in bank k, and then closes them. Each ACTIVATE is
  // retired only after the xreq of its PRECHARGE.
  task automatic test_open_rows();
    int     k = 0;
    rru_req acts[$], pres[$];
    longint t0;
    int     late_acts, late_pres, early = 0;
    longint margin_acts, margin_pres;

    model.data_check = 0;
    ret_min = 1; ret_max = 1;
    // A request that never leaves is then counted once, by its bound, and not again by the stuck check.
    stuck_limit = 4000;
    bring_up();
    enable_unit();

    t0 = edge_now;
    for (int c = 0; c < NUM_CH; c++)
      for (int d = 0; d < 32; d++) begin
        rru_req q = mk_open(c, 5'(d), pick_row(3'(c), 5'(d), 3'(k)), "open");
        send(q);
        acts.push_back(q);
      end
    leave_in_bound(acts, t0, late_acts, margin_acts);
    check(model.open_count[k] == NUM_CH * 32, "open_rows_all_open",
          $sformatf("bank %0d holds %0d open rows", k, model.open_count[k]));

    t0 = edge_now;
    foreach (acts[i]) begin
      rru_req q = mk(acts[i].port, 3'd3, acts[i].dbank(), acts[i].row(), 0, "close");
      send(q);
      pres.push_back(q);
    end
    leave_in_bound(pres, t0, late_pres, margin_pres);
    drain();
    foreach (acts[i]) if (acts[i].retire_edge >= 0 && acts[i].retire_edge <= pres[i].xreq_edge) early++;
    check(early == 0, "activate_retired_after_precharge", $sformatf("%0d ACTIVATEs retired before their PRECHARGE left", early));
    $display("COVER open rows in bank %0d: at most %0d open at once; %0d of %0d ACTIVATEs and %0d of %0d PRECHARGEs late",
             k, model.open_peak[k], late_acts, acts.size(), late_pres, pres.size());
    if (late_acts < acts.size() && late_pres < pres.size())
      $display("COVER open rows: least margin to the bound %0d edges for an ACTIVATE, %0d for a PRECHARGE",
               margin_acts, margin_pres);
  endtask

  // PASS-THROUGH
  task automatic test_passthrough();
    model.data_check = 0;
    bring_up();
    enable_unit();
    gen_mode = GEN_ROTATE;
    tick(100);
    rst_req = 1;
    tick(10);
    gen_mode = GEN_NONE;
    rst_req = 0;
    while (port0_open < 0) tick();
    enable_unit();
    close_gen_rows();
    drain();
    $display("COVER pass-through compared at %0d edges through a reset", pt_checks);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    seed(seed_value);
    model = new();
    foreach (rchk[c]) rchk[c] = new(c);
    for (int c = 0; c < NUM_CH; c++) begin
      drv[c] = null; ret_drv[c] = null; stale_drv[c] = 0; tag_next[c] = 0; last_grant[c] = -100; port_open[c] = -1;
      for (int t = 0; t < 4096; t++) tag_busy[c][t] = 0;
    end
    foreach (h_rst[i]) begin h_rst[i] = 0; h_refv[i] = 0; h_refd[i] = 0; end
    figures_reset();
    first_cycle_check = 0; first_cycle_hits = 0; all_valid_at_reset = 0; bg_on = 0;
    lat9_count = 0; lat_over9 = 0; mo_took_prev = 0; mo_cmd_prev = 0; mo_data_prev = 0; pt_prev = 0;
    $display("RUN test=%s seed=%0d period_ns=%0.3f", test_name, seed_value, period_ns);

    // A comma list runs its tests one after the other, each from its own reset.
    begin
      int from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          run_test(test_name.substr(from, i - 1));
          from = i + 1;
        end
    end
    tick(REF_DELAY + 2);
    finish_run();
  end

  task automatic run_test(string name);
    foreach (quiet[c, d]) quiet[c][d] = 0;
    case (name)
      "workload":    test_workload();
      "random":      test_random();
      "config":      test_config();
      "migration":   test_migration();
      "tracker_full": test_tracker();
      "retire_burst": test_retire_burst();
      "parity":      test_parity();
      "reset":       test_reset();
      "refresh":     test_refresh();
      "refresh_mask": test_refresh_mask();
      "passthrough": test_passthrough();
      "bank_copies": test_bank_copies();
      "open_rows":   test_open_rows();
      "query_entries": test_query_entries();
      default:       fail("bench", {"unknown test ", name});
    endcase
  endtask

  // watchdog
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_edges)) watchdog_edges = 40000;
    wait (edge_now >= watchdog_edges);
    fail("watchdog", $sformatf("run still going after %0d edges", watchdog_edges));
    finish_run();
  end

  function automatic void finish_run();
    foreach (passes[name]) $display("CHECK %s passed %0d", name, passes[name]);
    foreach (fails[name]) $display("CHECK %s failed %0d", name, fails[name]);
    if (model.pushes_in_use > 0)
      $display("COVER %0d FREE_PUSHes of a spare already listed or in use, given out again as the unit does",
               model.pushes_in_use);
    $display("RUN %s ended at edge %0d with %0d errors", test_name, edge_now, errors);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("FIRST %s", first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
