package rru_model_pkg;
  import rru_pkg::*;

  // RULES OF THE INTERFACE
  localparam int CREDIT_LAG   = 6;
  // One credit stays free with TRACKER_DEPTH outstanding while every channel has retired to the bank at each of the
  // CREDIT_LAG - 1 edges before a grant and those credits are still on their way back.
  localparam int CREDITS      = TRACKER_DEPTH + 1 + NUM_CH * (CREDIT_LAG - 1);
  localparam int GRANT_TO_X   = 7;
  localparam int ACCEPT_TO_G  = 2;
  localparam int RR_LIMIT     = 8;
  localparam int SWEEP_LIMIT  = 300;
  localparam int OPEN_LIMIT   = 4;
  localparam int REF_DEFAULT  = 122;
  localparam int REF_FIRST    = 3;
  localparam int ROW_LAG      = 4;  // a row opens and closes at this edge after the grant of its ACTIVATE or PRECHARGE

  // TOLERANCES WHERE THE INTERFACE GIVES NO EXACT EDGE
  // A burst hold may act from two edges before its burst begins until eight edges after its copy completes.
  localparam int HOLD_EARLY   = 2;
  localparam int HOLD_LATE    = 8;
  localparam int DONE_LATE    = 8;  // DRAIN ends within this many edges of the last retire of R
  localparam int STATUS_LAG   = 4;  // copy progress may reach STATUS and COMMIT this late
  localparam int STATUS_AHEAD = 6;  // or show a completion this many edges past the slot
  localparam int REFRESH_LAG  = 8;  // a REFRESH may reach the schedulers this late after its grant

  localparam int ST_IDLE = 0, ST_COPY = 1, ST_COPIED = 2, ST_DRAIN = 3, ST_DONE = 4;
  localparam longint NEVER = 64'sd1 << 60;

  // BENCH-WIDE STATE
  longint      edge_now = 0;
  int unsigned errors = 0;
  int unsigned rng = 32'h1234_5678;
  int          passes[string];
  int          fails[string];
  string       first_error = "";

  function automatic void fail(string name, string msg);
    errors++;
    if (fails.exists(name)) fails[name]++; else fails[name] = 1;
    if (first_error == "") first_error = $sformatf("%s: %s", name, msg);
    if (errors <= 30) $display("BENCH ERROR edge %0d [%s] %s", edge_now, name, msg);
  endfunction

  function automatic void check(bit ok, string name, string msg);
    if (ok) begin
      if (passes.exists(name)) passes[name]++; else passes[name] = 1;
    end else fail(name, msg);
  endfunction

  function automatic void seed(int unsigned s);
    rng = s * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng == 0) rng = 1;
  endfunction

  function automatic int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int range(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  // HASH
  function automatic bit [2:0] hash_bank(bit [2:0] ch, bit [4:0] db, bit [14:0] row);
    return row[2:0] ^ ch ^ db[2:0];
  endfunction

  function automatic bit [7:0] hash_set(bit [2:0] ch, bit [4:0] db, bit [14:0] row);
    return row[10:3] ^ {db, ch};
  endfunction

  function automatic bit [11:0] hash_stag(bit [2:0] ch, bit [4:0] db, bit [14:0] row);
    return {ch, db, row[14:11]};
  endfunction

  // Row of a set and stored tag in a remap bank
  function automatic bit [14:0] row_of(bit [2:0] bank, bit [7:0] set, bit [11:0] stag);
    bit [2:0]  ch = stag[11:9];
    bit [4:0]  db = stag[8:4];
    bit [14:0] row;
    row[14:11] = stag[3:0];
    row[10:3]  = set ^ {db, ch};
    row[2:0]   = bank ^ ch ^ db[2:0];
    return row;
  endfunction

  // Row of channel ch and DRAM bank db that lands in a given remap bank, outside the spare region
  function automatic bit [14:0] pick_row(bit [2:0] ch, bit [4:0] db, bit [2:0] bank);
    bit [14:0] row = 15'(rnd());
    if (row[14:8] == 7'h7f) row[14] = 1'b0;
    row[2:0] = bank ^ ch ^ db[2:0];
    return row;
  endfunction

  function automatic bit [57:0] pack_x(bit [2:0] op, bit [4:0] bank, bit [14:0] row, bit [4:0] burst,
                                       bit [11:0] tag, bit mirror, bit [14:0] mrow, bit remapped, bit err);
    return {op, bank, row, burst, tag, mirror, mrow, remapped, err};
  endfunction

  function automatic string show_x(bit [57:0] x);
    return $sformatf("op %0d bank %0d row %h burst %0d tag %h mirror %0b mrow %h remap %0b err %0b",
                     x[57:55], x[54:50], x[49:35], x[34:30], x[29:18], x[17], x[16:2], x[1], x[0]);
  endfunction

  // CONFIG PAYLOADS
  function automatic bit [39:0] cfg_table_write(bit [2:0] bank, bit [7:0] set, bit [1:0] way, bit bad,
                                                bit [11:0] stag, bit [7:0] spare);
    return {3'd4, 3'd0, bank, set, way, bad, stag, spare};
  endfunction

  function automatic bit [39:0] cfg_free_push(bit [2:0] bank, bit [2:0] ch, bit [4:0] db, bit [7:0] spare);
    return {3'd4, 3'd1, bank, ch, db, 15'd0, spare};
  endfunction

  function automatic bit [39:0] cfg_migrate(bit [2:0] ch, bit [4:0] db, bit [14:0] row);
    return {3'd4, 3'd2, 3'd0, ch, db, row, 8'd0};
  endfunction

  function automatic bit [39:0] cfg_simple(bit [2:0] cmd, bit [2:0] bank);
    return {3'd4, cmd, bank, 31'd0};
  endfunction

  function automatic bit [39:0] cfg_refresh(bit relaxed_en, bit [15:0] std_int, bit [15:0] rel_int);
    return {3'd4, 3'd5, relaxed_en, std_int, rel_int, 1'b0};
  endfunction

  // The mask form; p[33:9] carry whatever the caller gives, which the unit ignores
  function automatic bit [39:0] cfg_refresh_mask(bit [7:0] mask, bit [24:0] ignored = '0);
    return {3'd4, 3'd5, ignored, mask, 1'b1};
  endfunction

  // REQUEST
  class rru_req;
    int unsigned id;
    int          port;
    bit [39:0]   data;
    longint      not_before = 0;
    bit          aligned;       // wait for the port's rotation slot to its bank
    longint      accept_edge = -1;
    longint      grant_edge = -1;
    longint      xreq_edge = -1;
    longint      retire_edge = -1;
    longint      retire_due = -1;
    int          retire_delay = -1;
    bit          retire_hold;   // retire held back; an ACTIVATE's until its PRECHARGE's xreq
    bit          gen_row;       // an ACTIVATE or PRECHARGE of a row the traffic generators keep
    longint      exec_at = -1;  // after a reset, the edge at which the data path executes it
    bit          after_copied;  // a COMMIT sent after STATUS showed COPIED
    bit          probe;         // a COMMIT sent against the host rule on purpose
    bit          reset_on_accept;
    int          bank;
    bit [57:0]   got;
    bit [57:0]   want;
    int unsigned token;
    bit          executed;
    bit          discarded;
    string       label;

    function bit [2:0]  op();    return data[39:37]; endfunction
    function bit [4:0]  dbank(); return data[36:32]; endfunction
    function bit [14:0] row();   return data[31:17]; endfunction
    function bit [4:0]  burst(); return data[16:12]; endfunction
    function bit [11:0] tag();   return data[11:0];  endfunction
    function bit        is_cfg(); return data[39:37] == 3'd4; endfunction
    function bit [2:0]  cmd();   return data[36:34]; endfunction
    function bit [22:0] key();   return {3'(port), data[36:32], data[31:17]}; endfunction
    function bit        nc();    return data[39:37] != 3'd4; endfunction
    function bit        credited(); return data[39:37] != 3'd4 && data[39:37] != 3'd2; endfunction
    function bit [7:0]  pair();  return {3'(port), data[36:32]}; endfunction

    function int route();
      if (!is_cfg()) return hash_bank(3'(port), dbank(), row());
      case (cmd())
        3'd0, 3'd1, 3'd3, 3'd4: return data[33:31];
        3'd2:                   return hash_bank(data[30:28], data[27:23], data[22:8]);
        default:                return 0;
      endcase
    endfunction
  endclass

  // REFERENCE MODEL
  class rru_model;
    // table
    bit        t_valid [NUM_BANKS][256][4];
    bit [11:0] t_stag  [NUM_BANKS][256][4];
    bit [7:0]  t_spare [NUM_BANKS][256][4];
    bit        t_bad   [NUM_BANKS][256][4];

    // free lists
    bit        f_valid [NUM_BANKS][16];
    bit [2:0]  f_ch    [NUM_BANKS][16];
    bit [4:0]  f_db    [NUM_BANKS][16];
    bit [7:0]  f_spare [NUM_BANKS][16];

    // migration
    int        mstate      [NUM_BANKS];
    bit [22:0] mkey        [NUM_BANKS];
    bit [14:0] mspare_row  [NUM_BANKS];
    bit [7:0]  mset        [NUM_BANKS];
    int        mway        [NUM_BANKS];
    longint    mig_grant   [NUM_BANKS];
    longint    commit_grant[NUM_BANKS];
    longint    done_edge   [NUM_BANKS];
    longint    read_edge   [NUM_BANKS][32];
    longint    copied_edge [NUM_BANKS][32];
    int        cur_burst   [NUM_BANKS];
    int        phase       [NUM_BANKS];     // 0 read due, 1 data due, 2 beat 0 due, 3 beat 1 due, 4 completion due
    bit [127:0] beat_data  [NUM_BANKS][2];
    bit [14:0] last_spare  [NUM_BANKS];
    bit        parity_seen [NUM_BANKS];
    rru_req    rreqs       [NUM_BANKS][$];  // requests to R since the MIGRATE, and those open at it
    rru_req    outst       [NUM_BANKS][$];  // granted and not retired, of those that take a credit

    // open rows by {channel, DRAM bank}, and the edges at which a row of each pair opened and closed in each bank
    bit        row_open    [256];
    bit [14:0] open_row    [256];
    longint    open_from   [NUM_BANKS][256][$];
    longint    open_to     [NUM_BANKS][256][$];   // -1 while open
    int        open_count  [NUM_BANKS];
    int        open_peak   [NUM_BANKS];

    // slots and credits
    int        slot        [NUM_BANKS][longint];
    bit        wild        [longint];          // a CONFIG of ports 1 to 7, bank not given
    longint    grants      [NUM_BANKS][$];
    longint    retires     [NUM_BANKS][$];

    bit        enabled;
    longint    enable_accept;

    // refresh settings, as REFRESH commands are granted
    longint    rf_grant[$];
    bit [15:0] rf_std[$];
    bit [15:0] rf_rel[$];
    bit        rf_en[$];
    bit        rf_mask_form[$];
    bit [7:0]  rf_mask[$];

    // data path
    int unsigned phys    [bit [27:0]];
    int unsigned logical [bit [27:0]];
    bit          data_check;
    int unsigned reads_checked;

    // copy responses
    longint      rsp_ready[$];
    bit [9:0]    rsp_tag[$];
    bit [127:0]  rsp_data[$];
    bit          rsp_stale[$];
    int          rsp_delay_max = 4;
    int          gate_bank = -1, gate_burst = -1;
    longint      gate_until = 0;

    // coverage notes
    int          writes_mirrored, writes_held, drain_done_seen;
    int          pushes_in_use;   // FREE_PUSH of a spare already on a list, in the table or in a migration
    int          stalls_seen;     // waiting edges put down to the credit, since the last reset
    int          stall_least;     // fewest outstanding at such an edge, -1 before the first

    function new();
      clear();
      phys.delete();
      logical.delete();
      data_check = 0;
    endfunction

    // Reset of the unit; the DRAM contents stay.
    function void clear();
      for (int k = 0; k < NUM_BANKS; k++) begin
        for (int s = 0; s < 256; s++)
          for (int w = 0; w < 4; w++) begin
            t_valid[k][s][w] = 0; t_stag[k][s][w] = 0; t_spare[k][s][w] = 0; t_bad[k][s][w] = 0;
          end
        for (int i = 0; i < 16; i++) begin
          f_valid[k][i] = 0; f_ch[k][i] = 0; f_db[k][i] = 0; f_spare[k][i] = 0;
        end
        mstate[k] = ST_IDLE; mkey[k] = 0; mspare_row[k] = 0; mset[k] = 0; mway[k] = 0;
        mig_grant[k] = -1; commit_grant[k] = -1; done_edge[k] = -1;
        for (int b = 0; b < 32; b++) begin read_edge[k][b] = -1; copied_edge[k][b] = -1; end
        cur_burst[k] = 0; phase[k] = 0;
        last_spare[k] = 0; parity_seen[k] = 0;
        rreqs[k].delete(); outst[k].delete();
        for (int i = 0; i < 256; i++) begin open_from[k][i].delete(); open_to[k][i].delete(); end
        open_count[k] = 0; open_peak[k] = 0;
        slot[k].delete(); grants[k].delete(); retires[k].delete();
      end
      stalls_seen = 0;
      stall_least = -1;
      for (int i = 0; i < 256; i++) begin row_open[i] = 0; open_row[i] = 0; end
      wild.delete();
      enabled = 0;
      enable_accept = -1;
      for (int i = 0; i < rsp_stale.size(); i++) rsp_stale[i] = 1;
    endfunction

    // KEYS FOR THE DATA PATH
    function bit [27:0] dkey(bit [2:0] ch, bit [4:0] db, bit [14:0] row, bit [4:0] burst);
      return {ch, db, row, burst};
    endfunction

    function int unsigned peek(ref int unsigned mem [bit [27:0]], input bit [27:0] a);
      if (mem.exists(a)) return mem[a];
      return 0;
    endfunction

    function bit [127:0] beat_word(int unsigned token, bit [27:0] key, bit beat);
      return {token, ~token, 3'b101, beat, key, token ^ 32'h5A5A_A5A5};
    endfunction

    // CREDITS
    function int count_below(ref longint q[$], input longint v);
      int lo = 0, hi = q.size();
      while (lo < hi) begin
        int mid = (lo + hi) / 2;
        if (q[mid] < v) lo = mid + 1; else hi = mid;
      end
      return lo;
    endfunction

    function int credit(int k, longint t);
      return CREDITS - count_below(grants[k], t) + count_below(retires[k], t - CREDIT_LAG + 1);
    endfunction

    // Requests that take a credit, granted before edge t and not retired at an edge before t
    function int outstanding(int k, longint t);
      return count_below(grants[k], t) - count_below(retires[k], t);
    endfunction

    // STALL RULE
    // The requirement's own words, with no use of the credit count: a bank may keep a head waiting for a credit
    // only while more than TRACKER_DEPTH requests to it are outstanding.
    function void stall_rule(rru_req q, longint t);
      int k = q.bank;
      int n = outstanding(k, t);
      stalls_seen++;
      if (stall_least < 0 || n < stall_least) stall_least = n;
      check(n > TRACKER_DEPTH, "stall_rule",
            $sformatf("bank %0d kept port %0d %0s waiting at edge %0d with %0d outstanding", k, q.port, q.label, t, n));
    endfunction

    // MIGRATION STATE AT A GRANT
    function int copied_before(int k, longint g);
      int n = 0;
      for (int b = 0; b < 32; b++) if (copied_edge[k][b] >= 0 && copied_edge[k][b] < g) n++;
      return n;
    endfunction

    // Last edge at which a request to R granted before g was outstanding, or a row of R's channel and DRAM bank
    // in the bank was open. An ACTIVATE counts as retired at its xreq. DONE follows a retire by five edges and the
    // first edge with the row closed by two, so a row closed at edge c counts as a retire at c - 3.
    function longint drain_last(int k, longint g);
      longint last = commit_grant[k];
      bit [7:0] pair = mkey[k][22:15];
      foreach (rreqs[k][i]) begin
        rru_req q = rreqs[k][i];
        if (q.grant_edge >= 0 && q.grant_edge < g) begin
          longint out_to = q.credited() ? q.retire_edge : q.xreq_edge;
          if (out_to < 0) return NEVER;
          if (out_to > last) last = out_to;
        end
      end
      foreach (open_from[k][pair][i])
        if (open_from[k][pair][i] < g) begin
          if (open_to[k][pair][i] < 0) return NEVER;
          if (open_to[k][pair][i] - 3 > last) last = open_to[k][pair][i] - 3;
        end
      return last;
    endfunction

    // OPEN ROWS
    // A row opens after the grant of an ACTIVATE that is not refused and closes after the grant of such a
    // PRECHARGE of it. The decoder keeps one open row in each channel and DRAM bank, and closes no other row there.
    function void track_row(rru_req q, longint g);
      int        k = q.bank;
      bit [7:0]  p = q.pair();
      if (q.got[0]) return;
      if (q.op() == 3'd2) begin
        check(!row_open[p], "host_one_open_row",
              $sformatf("ACTIVATE %0s of ch %0d bank %0d row %h granted at %0d with row %h open", q.label, q.port,
                        q.dbank(), q.row(), g, open_row[p]));
        row_open[p] = 1;
        open_row[p] = q.row();
        open_from[k][p].push_back(g + ROW_LAG);
        open_to[k][p].push_back(-1);
        open_count[k]++;
        if (open_count[k] > open_peak[k]) open_peak[k] = open_count[k];
      end else if (q.op() == 3'd3 && row_open[p]) begin
        check(open_row[p] == q.row(), "host_precharge_open_row",
              $sformatf("PRECHARGE %0s of ch %0d bank %0d row %h granted at %0d with row %h open", q.label, q.port,
                        q.dbank(), q.row(), g, open_row[p]));
        if (open_row[p] == q.row()) begin
          row_open[p] = 0;
          open_to[k][p][open_to[k][p].size() - 1] = g + ROW_LAG;
          open_count[k]--;
        end
      end
    endfunction

    function void settle_done(int k, longint g);
      if (mstate[k] == ST_DRAIN) begin
        longint last = drain_last(k, g);
        if (last != NEVER && g > last + DONE_LATE) begin
          mstate[k] = ST_DONE;
          done_edge[k] = last + DONE_LATE;
          drain_done_seen++;
        end
      end
    endfunction

    // HOLDS
    function bit held(rru_req q, longint t);
      int k = q.bank;
      if (q.is_cfg() || q.key() != mkey[k]) return 0;
      if (q.op() == 3'd1 && mstate[k] == ST_COPY && mig_grant[k] >= 0) begin
        int     b = q.burst();
        longint start = (b == 0) ? mig_grant[k] : copied_edge[k][b-1];
        longint stop  = (copied_edge[k][b] < 0) ? NEVER : copied_edge[k][b] + HOLD_LATE;
        if (b > 0 && copied_edge[k][b-1] < 0) return 0;
        return t >= start - HOLD_EARLY && t <= stop;
      end
      if (q.op() == 3'd2 && commit_grant[k] >= 0 && t >= commit_grant[k]) begin
        longint last = drain_last(k, t);
        if (done_edge[k] >= 0 && t > done_edge[k] + HOLD_LATE) return 0;
        return last == NEVER || t <= last + DONE_LATE;
      end
      return 0;
    endfunction

    // LOOKUP OF A NON-CONFIG REQUEST AT ITS GRANT
    // Each candidate carries what it implies: 1 still in DRAIN, 2 DONE from here, 3 a parity error seen,
    // 4 COMMIT refused, 5 COMMIT taken, 0 nothing.
    function void lookup(rru_req q, longint g, ref bit [57:0] cand[$], ref int outcome[$]);
      int        k = q.bank;
      bit [2:0]  ch = 3'(q.port);
      bit [7:0]  s = hash_set(ch, q.dbank(), q.row());
      bit [11:0] st = hash_stag(ch, q.dbank(), q.row());
      bit [57:0] plain = pack_x(q.op(), q.dbank(), q.row(), q.burst(), q.tag(), 0, 0, 0, 0);
      bit [57:0] table_x;
      bit        bad = 0;
      int        hit = -1;

      for (int w = 0; w < 4; w++) if (t_bad[k][s][w]) bad = 1;
      for (int w = 3; w >= 0; w--) if (t_valid[k][s][w] && t_stag[k][s][w] == st) hit = w;
      if (bad)
        table_x = pack_x(q.op(), q.dbank(), q.row(), q.burst(), q.tag(), 0, 15'(RESP_PARITY), 0, 1);
      else if (hit >= 0)
        table_x = pack_x(q.op(), q.dbank(), {7'h7f, t_spare[k][s][hit]}, q.burst(), q.tag(), 0, 0, 1, 0);
      else
        table_x = plain;

      settle_done(k, g);
      if (q.key() == mkey[k] && (mstate[k] == ST_COPY || mstate[k] == ST_DRAIN)) begin
        bit in_drain = mstate[k] == ST_DRAIN;
        bit mirror = q.op() == 3'd1 && (in_drain || (copied_edge[k][q.burst()] >= 0 && copied_edge[k][q.burst()] < g));
        bit [57:0] kept = pack_x(q.op(), q.dbank(), q.row(), q.burst(), q.tag(), mirror,
                                 mirror ? mspare_row[k] : 15'd0, 0, 0);
        if (!in_drain) begin
          cand.push_back(kept); outcome.push_back(0);
        end else begin
          longint last = drain_last(k, g);
          // An ACTIVATE granted before the hold can act keeps R like every other request in DRAIN.
          bit early_act = q.op() == 3'd2 && g <= commit_grant[k] + 6;
          if (q.op() != 3'd2 || early_act) begin cand.push_back(kept); outcome.push_back(1); end
          if (last != NEVER && g > last) begin cand.push_back(table_x); outcome.push_back(2); end
          if (q.op() == 3'd2 && !early_act && (last == NEVER || g <= last))
            fail("drain_activate_held", $sformatf("ACTIVATE %0s of R accepted %0d granted at %0d in DRAIN (COMMIT granted %0d) while a request to R is open",
                                                  q.label, q.accept_edge, g, commit_grant[k]));
        end
      end else begin
        cand.push_back(table_x); outcome.push_back(bad ? 3 : 0);
      end
    endfunction

    // CONFIG AT ITS GRANT
    function void config_cmd(rru_req q, longint g, ref bit [57:0] cand[$], ref int outcome[$]);
      bit [36:0] p = q.data[36:0];
      int        k = q.bank;
      bit [4:0]  code = RESP_OK;
      bit [14:0] res_row = 0, res_mrow = 0;

      if (q.port != 0) begin
        cand.push_back(pack_x(3'd4, q.data[36:32], 0, RESP_WRONG_PORT, q.tag(), 0, 0, 0, 1));
        outcome.push_back(0);
        return;
      end
      settle_done(k, g);

      case (p[36:34])
        3'd0: begin
          bit [7:0] s = p[30:23];
          int       w = p[22:21];
          if (mig_active(k) && s == mset[k] && w == mway[k]) code = RESP_WAY_RESERVED;
          else begin
            t_valid[k][s][w] = 1; t_bad[k][s][w] = p[20]; t_stag[k][s][w] = p[19:8]; t_spare[k][s][w] = p[7:0];
          end
        end
        3'd1: begin
          int slot_free = -1;
          for (int i = 15; i >= 0; i--) if (!f_valid[k][i]) slot_free = i;
          if (slot_free < 0) code = RESP_LIST_FULL;
          else begin
            // The unit compares a pushed index with nothing: an index pushed twice, or while a table entry or a
            // migration uses it, is given out again, as the interface note settles. The host keeps each spare on
            // one list, once; the bench breaks that rule on purpose and counts it.
            if (spare_uses(p[30:28], p[27:23], p[7:0]) > 0) pushes_in_use++;
            f_valid[k][slot_free] = 1; f_ch[k][slot_free] = p[30:28]; f_db[k][slot_free] = p[27:23];
            f_spare[k][slot_free] = p[7:0];
            res_row = 15'(free_count(k));
          end
        end
        3'd2: begin
          bit [2:0]  ch = p[30:28];
          bit [4:0]  db = p[27:23];
          bit [14:0] row = p[22:8];
          bit [7:0]  s = hash_set(ch, db, row);
          bit [11:0] st = hash_stag(ch, db, row);
          int        fe = -1, way = -1;
          bit        bad = 0, hit = 0, full = 1;
          for (int w = 0; w < 4; w++) begin
            if (t_bad[k][s][w]) bad = 1;
            if (t_valid[k][s][w] && t_stag[k][s][w] == st) hit = 1;
            if (!t_valid[k][s][w]) full = 0;
          end
          for (int i = 15; i >= 0; i--) if (f_valid[k][i] && f_ch[k][i] == ch && f_db[k][i] == db) fe = i;
          for (int w = 3; w >= 0; w--) if (!t_valid[k][s][w]) way = w;
          if (mig_active(k)) code = RESP_BUSY;
          else if (bad) begin code = RESP_PARITY; parity_seen[k] = 1; end
          else if (hit) code = RESP_HIT;
          else if (full) code = RESP_SET_FULL;
          else if (fe < 0) code = RESP_NO_SPARE;
          else begin
            f_valid[k][fe] = 0;
            mstate[k] = ST_COPY; mkey[k] = {ch, db, row}; mset[k] = s; mway[k] = way;
            mspare_row[k] = {7'h7f, f_spare[k][fe]}; last_spare[k] = mspare_row[k];
            mig_grant[k] = g; commit_grant[k] = -1; done_edge[k] = -1;
            for (int b = 0; b < 32; b++) begin read_edge[k][b] = -1; copied_edge[k][b] = -1; end
            cur_burst[k] = 0; phase[k] = 0;
            rreqs[k].delete();
            foreach (outst[k][i]) if (outst[k][i].key() == mkey[k]) rreqs[k].push_back(outst[k][i]);
            res_row = mspare_row[k];
          end
        end
        3'd3: begin
          longint c31 = copied_edge[k][31];
          bit     sure = mstate[k] == ST_COPY && c31 >= 0 && c31 < g - STATUS_LAG;
          bit     may  = mstate[k] == ST_COPY && c31 >= 0 && c31 <= g + STATUS_AHEAD;
          if (may && !sure) begin
            cand.push_back(pack_x(3'd4, q.data[36:32], 0, RESP_NOT_COPIED, q.tag(), 0, 0, 0, 1));
            outcome.push_back(4);
          end
          if (may) begin
            cand.push_back(pack_x(3'd4, q.data[36:32], 0, RESP_OK, q.tag(), 0, 0, 0, 0));
            outcome.push_back(5);
            return;
          end
          code = RESP_NOT_COPIED;
        end
        3'd4: begin
          status(q, g, cand, outcome);
          return;
        end
        3'd5: begin
          rf_grant.push_back(g); rf_en.push_back(p[33]); rf_std.push_back(p[32:17]); rf_rel.push_back(p[16:1]);
          rf_mask_form.push_back(p[0]); rf_mask.push_back(p[8:1]);
        end
        3'd6: enabled = 1;
        3'd7: code = RESP_BAD_COMMAND;
      endcase
      cand.push_back(pack_x(3'd4, q.data[36:32], res_row, code, q.tag(), 0, res_mrow, 0, code != RESP_OK));
      outcome.push_back(0);
    endfunction

    function void commit(int k, longint g);
      bit [2:0]  ch = mkey[k][22:20];
      bit [4:0]  db = mkey[k][19:15];
      bit [14:0] row = mkey[k][14:0];
      t_valid[k][mset[k]][mway[k]] = 1;
      t_bad[k][mset[k]][mway[k]] = 0;
      t_stag[k][mset[k]][mway[k]] = hash_stag(ch, db, row);
      t_spare[k][mset[k]][mway[k]] = mspare_row[k][7:0];
      mstate[k] = ST_DRAIN;
      commit_grant[k] = g;
    endfunction

    function void status(rru_req q, longint g, ref bit [57:0] cand[$], ref int outcome[$]);
      int k = q.bank;
      int lo = copied_before(k, g - STATUS_LAG);
      int hi = copied_before(k, g + STATUS_AHEAD + 1);
      int states[$];
      int outs[$];
      if (mstate[k] == ST_COPY) begin
        for (int n = lo; n <= hi; n++) begin
          states.push_back(n == 32 ? ST_COPIED : ST_COPY); outs.push_back(n);
        end
      end else if (mstate[k] == ST_DRAIN) begin
        longint last = drain_last(k, g);
        states.push_back(ST_DRAIN); outs.push_back(32);
        if (last != NEVER && g > last) begin states.push_back(ST_DONE); outs.push_back(32); end
      end else begin
        states.push_back(mstate[k]); outs.push_back(mstate[k] == ST_DONE ? 32 : 0);
      end
      foreach (states[i]) begin
        bit [14:0] word = {3'(states[i]), 6'(outs[i]), 5'(free_count(k)), parity_seen[k]};
        cand.push_back(pack_x(3'd4, q.data[36:32], word, RESP_OK, q.tag(), 0, last_spare[k], 0, 0));
        outcome.push_back(states[i] == ST_DONE && mstate[k] == ST_DRAIN ? 2 : 1);
      end
    endfunction

    function bit mig_active(int k);
      return mstate[k] == ST_COPY || mstate[k] == ST_DRAIN;
    endfunction

    // Free-list entries, table entries and active migrations that hold spare index s of one channel and DRAM bank
    function int spare_uses(bit [2:0] ch, bit [4:0] db, bit [7:0] s);
      int n = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i < 16; i++)
          if (f_valid[b][i] && f_ch[b][i] == ch && f_db[b][i] == db && f_spare[b][i] == s) n++;
        for (int set = 0; set < 256; set++)
          for (int w = 0; w < 4; w++)
            if (t_valid[b][set][w] && t_stag[b][set][w][11:4] == {ch, db} && t_spare[b][set][w] == s) n++;
        if ((mig_active(b) || mstate[b] == ST_COPIED) && mkey[b][22:15] == {ch, db} && mspare_row[b][7:0] == s) n++;
      end
      return n;
    endfunction

    function int free_count(int k);
      int n = 0;
      for (int i = 0; i < 16; i++) n += f_valid[k][i];
      return n;
    endfunction

    // GRANT OF ONE REQUEST, SEEN AT ITS XREQ
    function void grant(rru_req q, longint g, longint prev_grant);
      int        k = q.bank;
      bit [57:0] cand[$];
      int        outcome[$];
      int        pick = -1;
      int        streak = 0;

      // A CONFIG of ports 1 to 7 takes a bank the interface does not name, so it may explain
      // a wait in any bank at its grant and is itself not checked for slots.
      if (q.is_cfg() && q.port != 0) begin
        wild[g] = 1;
        config_cmd(q, g, cand, outcome);
        q.want = cand[0];
        check(cand[0] == q.got, "xreq_fields",
              $sformatf("port %0d %0s: got {%s} want {%s}", q.port, q.label, show_x(q.got), show_x(cand[0])));
        return;
      end

      // slot and credit rules
      check(!slot[k].exists(g), "one_grant_per_bank",
            $sformatf("bank %0d granted twice at edge %0d (port %0d)", k, g, q.port));
      check(!(slot[k].exists(g - 1) && slot[k][g - 1] == 2), "second_slot_free",
            $sformatf("bank %0d granted at %0d in the second slot of a table write or COMMIT", k, g));
      if (q.credited())
        check(credit(k, g) > 0, "credit_at_grant",
              $sformatf("bank %0d granted port %0d at %0d with no credit", k, q.port, g));

      // waiting without cause; a head that could go and lost to another port counts toward the round robin
      for (longint t = (q.accept_edge + ACCEPT_TO_G > prev_grant + 1) ? q.accept_edge + ACCEPT_TO_G : prev_grant + 1;
           t < g; t++) begin
        if (slot[k].exists(t - 1) && slot[k][t - 1] >= 2) begin streak = 0; continue; end

        // A wait that nothing but the credit explains is a stall, whatever the model's count of credits says, so
        // the rule is also checked where that count would leave the wait without a cause.
        if (q.credited() && (credit(k, t) <= 0 || (!slot[k].exists(t) && !wild.exists(t) && !held(q, t))))
          stall_rule(q, t);
        if (q.credited() && credit(k, t) <= 0) begin streak = 0; continue; end
        if (held(q, t)) begin writes_held++; streak = 0; continue; end
        if (slot[k].exists(t)) begin
          streak++;
          if (streak == RR_LIMIT)
            fail("round_robin_bound", $sformatf("port %0d head lost bank %0d %0d times in a row up to edge %0d",
                                                 q.port, k, RR_LIMIT, t));
          continue;
        end
        if (wild.exists(t)) continue;
        fail("no_wait_without_contention",
             $sformatf("port %0d request %0s accepted %0d waited at edge %0d for bank %0d with no cause (granted %0d)",
                       q.port, q.label, q.accept_edge, t, k, g));
        break;
      end

      // hold rules on R
      if (q.nc() && q.key() == mkey[k] && mstate[k] == ST_COPY && q.op() == 3'd1) begin
        longint tr = read_edge[k][q.burst()];
        longint tc = copied_edge[k][q.burst()];
        if (tr >= 0 && g > tr && (tc < 0 || g <= tc))
          fail("write_held_during_copy", $sformatf("WRITE to burst %0d of R granted at %0d between its copy read %0d and completion %0d",
                                                    q.burst(), g, tr, tc));
        if (tr >= 0 && g <= tr)
          fail("copy_read_after_writes", $sformatf("copy read of burst %0d at %0d while a WRITE granted at %0d was outstanding",
                                                   q.burst(), tr, g));
      end

      if (q.credited()) grants[k].push_back(g);

      // expected translation
      if (q.is_cfg()) config_cmd(q, g, cand, outcome);
      else if (q.op() > 3'd4)
        begin cand.push_back(pack_x(q.op(), q.dbank(), q.row(), q.burst(), q.tag(), 0, 15'(RESP_BAD_OP), 0, 1)); outcome.push_back(0); end
      else if (q.port == 0 && !enabled)
        begin cand.push_back(pack_x(q.op(), q.dbank(), q.row(), q.burst(), q.tag(), 0, 15'(RESP_NOT_ENABLED), 0, 1)); outcome.push_back(0); end
      else lookup(q, g, cand, outcome);

      if (cand.size() == 0) begin
        cand.push_back(q.got); outcome.push_back(0);
      end
      foreach (cand[i]) if (cand[i] == q.got) pick = i;
      q.want = cand[0];
      check(pick >= 0, "xreq_fields",
            $sformatf("port %0d %0s accepted %0d: got {%s} want {%s}%s", q.port, q.label, q.accept_edge,
                      show_x(q.got), show_x(cand[0]), cand.size() > 1 ? $sformatf(" or {%s}", show_x(cand[1])) : ""));
      if (pick < 0) pick = 0;
      case (outcome[pick])
        2: begin
          if (mstate[k] == ST_DRAIN) begin mstate[k] = ST_DONE; done_edge[k] = g; drain_done_seen++; end
        end
        3: parity_seen[k] = 1;
        5: commit(k, g);
        default: ;
      endcase
      if (!q.is_cfg() && q.got[17]) writes_mirrored++;

      // A refused table write or COMMIT may or may not take its second slot.
      slot[k][g] = 1;
      if (q.is_cfg() && q.port == 0 && (q.cmd() == 3'd0 || q.cmd() == 3'd3))
        slot[k][g] = (q.got[34:30] == RESP_OK) ? 2 : 3;

      if (q.nc()) begin
        track_row(q, g);
        if (q.credited()) outst[k].push_back(q);
        if (mig_active(k) && q.key() == mkey[k]) rreqs[k].push_back(q);
      end
    endfunction

    // RETIRE, THE LATEST POINT A COMMAND IS EXECUTED
    // The unit ignores the retire of an ACTIVATE, which holds no credit.
    function void retire(rru_req q, longint r);
      int k = q.bank;
      q.retire_edge = r;
      if (q.credited()) begin
        foreach (outst[k][i]) if (outst[k][i] == q) begin outst[k].delete(i); break; end
        retires[k].push_back(r);
      end
      execute(q);
    endfunction

    function void execute(rru_req q);
      bit [2:0] ch = 3'(q.port);
      if (q.executed || q.is_cfg() || q.got[0]) return;
      q.executed = 1;
      if (!data_check) return;
      if (q.op() == 3'd1) begin
        phys[dkey(ch, q.dbank(), q.got[49:35], q.burst())] = q.token;
        if (q.got[17]) phys[dkey(ch, q.dbank(), q.got[16:2], q.burst())] = q.token;
        logical[dkey(ch, q.dbank(), q.row(), q.burst())] = q.token;
      end else if (q.op() == 3'd0) begin
        int unsigned got = peek(phys, dkey(ch, q.dbank(), q.got[49:35], q.burst()));
        int unsigned want = peek(logical, dkey(ch, q.dbank(), q.row(), q.burst()));
        reads_checked++;
        check(got == want, "read_returns_last_write",
              $sformatf("READ %0s of ch %0d bank %0d row %h burst %0d (from row %h) returned token %0d, last write %0d",
                        q.label, ch, q.dbank(), q.row(), q.burst(), q.got[49:35], got, want));
      end
    endfunction

    // MIGRATION BUS
    function void mig_out(bit [32:0] cmd, bit [127:0] data, longint t);
      int        k = cmd[2:0];
      bit        w = cmd[32];
      bit [4:0]  b = cmd[8:4];
      bit [22:0] rk = mkey[k];
      string     what = $sformatf("%s ch %0d bank %0d row %h burst %0d beat %0d src %0d",
                                  w ? "write" : "read", cmd[31:29], cmd[28:24], cmd[23:9], b, cmd[3], k);
      if (mstate[k] != ST_COPY) begin
        fail("mig_out_only_in_copy", {"copy command outside COPY: ", what});
        return;
      end
      check(cmd[31:29] == rk[22:20] && cmd[28:24] == rk[19:15], "mig_cmd_channel_bank", what);
      check(b == 5'(cur_burst[k]) && cur_burst[k] < 32, "mig_cmd_burst_order",
            {what, $sformatf(" (burst %0d due)", cur_burst[k])});
      if (!w) begin
        bit [27:0]   a = dkey(rk[22:20], rk[19:15], rk[14:0], b);
        int unsigned tok = peek(phys, a);
        check(phase[k] == 0, "mig_read_sequence", {what, $sformatf(" in phase %0d", phase[k])});
        check(cmd[23:9] == rk[14:0] && cmd[3] == 0, "mig_read_row", what);
        read_edge[k][b] = t;
        foreach (rreqs[k][i]) begin
          rru_req q = rreqs[k][i];
          if (q.op() == 3'd1 && q.burst() == b && q.grant_edge >= 0 && q.grant_edge <= t && q.retire_edge < 0)
            fail("copy_read_after_writes", $sformatf("copy read of burst %0d at %0d while WRITE %0s granted at %0d is outstanding",
                                                     b, t, q.label, q.grant_edge));
        end
        beat_data[k][0] = beat_word(tok, a, 0);
        beat_data[k][1] = beat_word(tok, a, 1);
        respond({1'b0, 3'(k), b, 1'b0}, beat_data[k][0], t);
        respond({1'b0, 3'(k), b, 1'b1}, beat_data[k][1], t);
        phase[k] = 1;
      end else begin
        check(cmd[23:9] == mspare_row[k], "mig_write_row", {what, $sformatf(" (S %h)", mspare_row[k])});
        check(phase[k] == 2 + cmd[3], "mig_write_sequence", {what, $sformatf(" in phase %0d", phase[k])});
        check(data == beat_data[k][cmd[3]], "mig_write_data",
              {what, $sformatf(" data %h, read %h", data, beat_data[k][cmd[3]])});
        if (cmd[3] == 0) phase[k] = 3;
        else begin
          int unsigned tok = data[127:96];
          if (data_check) phys[dkey(rk[22:20], rk[19:15], mspare_row[k], b)] = tok;
          respond({1'b1, 3'(k), b, 1'b0}, 128'(t), t);
          phase[k] = 4;
        end
      end
    endfunction

    function void respond(bit [9:0] tag, bit [127:0] data, longint t);
      longint ready = t + range(1, rsp_delay_max);
      if (rsp_ready.size() > 0 && rsp_ready[$] >= ready) ready = rsp_ready[$] + 1;
      rsp_ready.push_back(ready); rsp_tag.push_back(tag); rsp_data.push_back(data); rsp_stale.push_back(0);
    endfunction

    // The answer to present at the next edge, if any
    function bit next_answer(longint next_edge, output bit [9:0] tag, output bit [127:0] data);
      tag = 0; data = 0;
      if (rsp_ready.size() == 0 || rsp_ready[0] > next_edge) return 0;
      if (!rsp_stale[0] && rsp_tag[0][9] && rsp_tag[0][8:6] == gate_bank && rsp_tag[0][5:1] == gate_burst &&
          next_edge < gate_until) return 0;
      tag = rsp_tag[0]; data = rsp_data[0];
      return 1;
    endfunction

    // The answer presented at edge t was sampled
    function void answer_sent(longint t);
      bit [9:0] tag = rsp_tag[0];
      bit       stale = rsp_stale[0];
      int       k = tag[8:6];
      void'(rsp_ready.pop_front()); void'(rsp_tag.pop_front()); void'(rsp_data.pop_front()); void'(rsp_stale.pop_front());
      if (stale) return;
      if (!tag[9]) begin
        if (tag[0]) phase[k] = 2;
      end else begin
        copied_edge[k][tag[5:1]] = t;
        cur_burst[k]++;
        phase[k] = 0;
      end
    endfunction

    function bit stale_pending();
      foreach (rsp_stale[i]) if (rsp_stale[i]) return 1;
      return 0;
    endfunction

    function void reset_data_path();
      for (int i = 0; i < rsp_stale.size(); i++) rsp_stale[i] = 1;
    endfunction
  endclass

  // REFRESH CHECKER OF ONE CHANNEL
  // Each region keeps the edges at which its next command may still come, so a phase or an interval
  // change that the interface leaves open is followed without guessing.
  class rru_refresh_check;
    int        ch;
    bit        live;
    bit        broken;
    longint    spare_next[$];
    longint    rest_next[$];
    int        spare_bank, rest_bank;
    bit        spare_at_prev;
    int        spare_cmds, rest_cmds, deferred;
    int        rest_relaxed, rest_standard;  // rest commands that loaded one interval where the two differ
    longint    first_high;
    longint    rf_grant[$];
    bit [15:0] rf_std[$], rf_rel[$];
    bit        rf_en[$];
    bit        rf_mask_form[$];
    bit [7:0]  rf_mask[$];

    function new(int c);
      ch = c;
      live = 0;
      broken = 0;
    endfunction

    function void restart(longint h);
      live = 1;
      first_high = h;
      spare_next.delete(); rest_next.delete();
      for (longint t = h; t <= h + REF_DEFAULT + REF_FIRST; t++) begin
        spare_next.push_back(t); rest_next.push_back(t);
      end
      spare_bank = 0; rest_bank = 0;
      spare_at_prev = 0;
      rf_grant.delete(); rf_std.delete(); rf_rel.delete(); rf_en.delete();
      rf_mask_form.delete(); rf_mask.delete();
    endfunction

    function void add_setting(longint g, bit en, bit [15:0] s, bit [15:0] r, bit mask_form, bit [7:0] mask);
      rf_grant.push_back(g); rf_en.push_back(en); rf_std.push_back(s); rf_rel.push_back(r);
      rf_mask_form.push_back(mask_form); rf_mask.push_back(mask);
    endfunction

    // Intervals that a command at edge t may load
    function void intervals(longint t, bit rest, ref int out[$]);
      int a = interval_after(t - REFRESH_LAG - 1, rest);
      int b = interval_after(t, rest);
      out.delete();
      out.push_back(a);
      if (b != a) out.push_back(b);
    endfunction

    // The mask form keeps the intervals and the enable, the interval form keeps the mask.
    function void settings_after(longint t, output int s, output int r, output bit en, output bit [7:0] mask);
      s = REF_DEFAULT; r = REF_DEFAULT; en = 0; mask = '1;
      foreach (rf_grant[i]) if (rf_grant[i] <= t) begin
        if (rf_mask_form[i]) mask = rf_mask[i];
        else begin s = rf_std[i]; r = rf_rel[i]; en = rf_en[i]; end
      end
      if (s < 2) s = 2;
      if (r < 2) r = 2;
    endfunction

    function int interval_after(longint t, bit rest);
      int       s, r;
      bit       en;
      bit [7:0] mask;
      settings_after(t, s, r, en, mask);
      return (rest && en && mask[ch]) ? r : s;
    endfunction

    function void push_unique(ref longint q[$], input longint v);
      foreach (q[i]) if (q[i] == v) return;
      q.push_back(v);
    endfunction

    function void step(longint t, bit valid, bit [5:0] data);
      bit     spare_cmd = valid && data[5];
      bit     rest_cmd = valid && !data[5];
      int     iv[$];
      longint keep[$];
      longint nxt[$];
      bit     found;

      if (!live || broken) return;

      // spare region
      found = 0;
      foreach (spare_next[i]) if (spare_next[i] == t) found = 1;
      if (spare_cmd) begin
        if (!found) begin
          fail("refresh_spare_spacing", $sformatf("ch %0d spare-region refresh at %0d, expected one of %p", ch, t, spare_next));
          broken = 1; return;
        end
        check(data[4:0] == 5'(spare_bank), "refresh_bank_rotation",
              $sformatf("ch %0d spare-region refresh of bank %0d, expected %0d", ch, data[4:0], spare_bank));
        spare_bank = (spare_bank + 1) % 32;
        spare_cmds++;
        intervals(t, 0, iv);
        spare_next.delete();
        foreach (iv[i]) spare_next.push_back(t + iv[i]);
      end else begin
        foreach (spare_next[i]) if (spare_next[i] != t) keep.push_back(spare_next[i]);
        spare_next = keep;
        if (spare_next.size() == 0) begin
          fail("refresh_spare_spacing", $sformatf("ch %0d spare-region refresh missing at %0d", ch, t));
          broken = 1; return;
        end
      end

      // rest of the array, deferred one edge behind a spare-region command
      keep.delete();
      if (rest_cmd) begin
        foreach (rest_next[i])
          if ((rest_next[i] == t && !spare_cmd) || (rest_next[i] == t - 1 && spare_at_prev)) keep.push_back(rest_next[i]);
        if (keep.size() == 0) begin
          fail("refresh_rest_spacing", $sformatf("ch %0d refresh of the rest at %0d, expected one of %p", ch, t, rest_next));
          broken = 1; return;
        end
        check(data[4:0] == 5'(rest_bank), "refresh_bank_rotation",
              $sformatf("ch %0d refresh of the rest, bank %0d, expected %0d", ch, data[4:0], rest_bank));
        if (keep.size() == 1 && keep[0] == t - 1) deferred++;
        rest_bank = (rest_bank + 1) % 32;
        rest_cmds++;
        intervals(t, 1, iv);
        begin
          int       s, r;
          bit       en;
          bit [7:0] mask;
          settings_after(t, s, r, en, mask);
          if (iv.size() == 1 && r != s) begin
            if (iv[0] == r) rest_relaxed++;
            else rest_standard++;
          end
        end
        foreach (keep[j]) foreach (iv[i]) push_unique(nxt, keep[j] + iv[i]);
        rest_next = nxt;
      end else begin
        foreach (rest_next[i])
          if (!((rest_next[i] == t && !spare_cmd) || (rest_next[i] == t - 1 && spare_at_prev))) keep.push_back(rest_next[i]);
        rest_next = keep;
        if (rest_next.size() == 0) begin
          fail("refresh_rest_spacing", $sformatf("ch %0d refresh of the rest missing at %0d", ch, t));
          broken = 1; return;
        end
      end
      spare_at_prev = spare_cmd;
    endfunction
  endclass

endpackage
