package tracker_model;

  localparam int FRAME = 512;
  localparam int TONES = 2048;
  localparam int MAX_CANDIDATES = 16;

  // the lane records a sent delta in the first slot of its tone captured at least D_REC edges after the handshake
  localparam int D_REC = 1;

  // idle, wait and sent are the history word's states. pend is the model's own: the tone
  // offered a delta and the queue may or may not have taken it yet.
  typedef enum int {IDLE = 0, WAIT = 1, SENT = 2, PEND = 3} state_t;

  typedef struct {
    bit     active;
    bit     half;
    bit     first;
    bit     last;
    bit     blank;
    bit     fresh;
    int     epoch;
    int     scale;
    longint period;
  } flags_t;

  // arithmetic helpers

  function automatic int wrap16(longint v);
    logic [15:0] bits;
    bits = v[15:0];
    return int'($signed(bits));
  endfunction

  function automatic int sat16(longint v);
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return int'(v);
  endfunction

  function automatic int sat26(longint v);
    if (v > 33554431) return 33554431;
    if (v < -33554432) return -33554432;
    return int'(v);
  endfunction

  function automatic int clampd(int value, int limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit fits_signed(longint value, int width);
    longint bound;
    bound = longint'(1) <<< (width - 1);
    return (value >= -bound) && (value < bound);
  endfunction

  function automatic int scale_of(int n);
    if (n <= 8) return 2;
    if (n <= 16) return 3;
    if (n <= 32) return 4;
    return 5;
  endfunction

  function automatic void normalize(input int db_i, input int db_q, input int df, input int k_floor,
                                    output int km, output int ke);
    longint q;
    longint qm;
    longint fm;
    int lz_q;
    int lz_f;
    q = longint'(db_i) * db_i + longint'(db_q) * db_q;
    km = 0;
    ke = 0;
    if (df == 0 || q == 0 || q < (longint'(k_floor) <<< 8)) return;
    lz_q = 0;
    while (lz_q < 32 && q[31 - lz_q] == 1'b0) lz_q++;
    lz_f = 0;
    while (lz_f < 16 && df[15 - lz_f] == 1'b0) lz_f++;
    qm = ((q <<< lz_q) >>> 23) & 511;
    fm = ((longint'(df) <<< lz_f) >>> 7) & 511;
    km = int'((fm * 256) / qm);
    ke = lz_q - lz_f + 17;
  endfunction

  function automatic int project(int dm_i, int dm_q, int db_i, int db_q, int km, int ke);
    longint p;
    longint pm;
    longint r;
    longint v;
    int ep;
    int sh;
    p = longint'(dm_i) * db_i + longint'(dm_q) * db_q;
    ep = 0;
    while (ep < 32 && fits_signed(p, 32 - ep)) ep++;
    pm = (p <<< ep) >>> 17;
    r = pm * km;
    sh = ke - ep - 24;
    if (sh >= 0) v = r <<< sh;
    else v = r >>> (-sh);
    return sat26(-v);
  endfunction

  function automatic int average(int db, int d, int k);
    longint difference;
    difference = longint'(d) - db;
    return wrap16(longint'(db) + (difference >>> k));
  endfunction

  class tone_state;
    int sum_ip;
    int sum_qp;
    int sum_im;
    int sum_qm;
    int db_i;
    int db_q;
    int df;
    int km;
    int ke;
    bit seeded;
    int mean_i;
    int mean_q;
    int acc;
    state_t st;
    int ep;
    bit can;
    int delta;
    longint offered;
    longint record_from;
    bit df_done;
    bit clamp_new;
    int streamed;

    function new();
      df = 16'h0100;
      st = IDLE;
      df_done = 1;
      record_from = -1;
    endfunction

    function tone_state copy();
      tone_state c;
      c = new();
      c.sum_ip = sum_ip;
      c.sum_qp = sum_qp;
      c.sum_im = sum_im;
      c.sum_qm = sum_qm;
      c.db_i = db_i;
      c.db_q = db_q;
      c.df = df;
      c.km = km;
      c.ke = ke;
      c.seeded = seeded;
      c.mean_i = mean_i;
      c.mean_q = mean_q;
      c.acc = acc;
      c.st = st;
      c.ep = ep;
      c.can = can;
      c.delta = delta;
      c.offered = offered;
      c.record_from = record_from;
      c.df_done = df_done;
      c.clamp_new = clamp_new;
      c.streamed = streamed;
      return c;
    endfunction

    // equal apart from the queue's unknown acceptance
    function bit same_as(tone_state o);
      bit pending_both;
      pending_both = (st == WAIT || st == PEND) && (o.st == WAIT || o.st == PEND) && delta == o.delta &&
                     record_from < 0 && o.record_from < 0;
      return sum_ip == o.sum_ip && sum_qp == o.sum_qp && sum_im == o.sum_im && sum_qm == o.sum_qm &&
             db_i == o.db_i && db_q == o.db_q && df == o.df && km == o.km && ke == o.ke &&
             seeded == o.seeded && mean_i == o.mean_i && mean_q == o.mean_q && acc == o.acc &&
             ((st == o.st && (st == IDLE || st == SENT || delta == o.delta)) || pending_both) && ep == o.ep && can == o.can && df_done == o.df_done &&
             record_from == o.record_from;
    endfunction

    function string show();
      return $sformatf("acc=%0d st=%0d ep=%0d can=%0d seeded=%0d db=(%0d,%0d) k=%0d/%0d mean=(%0d,%0d) df=%0d delta=%0d",
                       acc, st, ep, can, seeded, db_i, db_q, km, ke, mean_i, mean_q, df, delta);
    endfunction
  endclass

  class schedule;
    longint m0;
    int n;
    longint h;
    int latency;
    int blank;
    longint epoch0;
    longint cancel_b;

    function longint b0();
      return m0 + latency;
    endfunction
  endclass

  class model;

    // registers
    int mod_n;
    int latency;
    int blank;
    int threshold[4];
    int clamp[4];
    bit clamp_pending[4];
    int clamp_next[4];
    int avg_shift[4];
    int k_floor[4];

    // sequencer
    schedule plans[$];
    bit started;
    longint release_t;
    int next_k;
    bit restart_pending;
    longint restart_e;
    longint first_step_delay;
    int mod_steps;

    // tones
    tone_state cand[TONES][$];
    longint update_t[TONES][$];
    int update_v[TONES][$];
    bit df_pending[TONES];
    int df_value[TONES];

    // results
    int errors;
    int printed;
    int offers;
    int sent_count;
    int branches;
    int df_meetings;
    int max_candidates;
    longint max_wait;
    int period_ends;
    int projections;
    int stream_window;
    string group;

    function new();
      stream_window = 96;
      group = "model";
      reset(0);
    endfunction

    function void fail(string text);
      errors++;
      if (printed < 40) $display("MISMATCH [%s] %s", group, text);
      printed++;
    endfunction

    function void reset(longint t);
      mod_n = 16;
      latency = 64;
      blank = 4;
      for (int p = 0; p < 4; p++) begin
        threshold[p] = 16'h0100;
        clamp[p] = 16'h7fff;
        clamp_pending[p] = 0;
        avg_shift[p] = 4;
        k_floor[p] = 1;
      end
      plans.delete();
      started = 0;
      restart_pending = 0;
      next_k = 0;
      for (int a = 0; a < TONES; a++) begin
        tone_state s;
        s = new();
        cand[a].delete();
        cand[a].push_back(s);
        update_t[a].delete();
        update_v[a].delete();
        df_pending[a] = 0;
      end
    endfunction

    function void released(longint t);
      release_t = t;
    endfunction

    // sequencer, checked against the mod_ port

    function schedule current();
      return plans[plans.size() - 1];
    endfunction

    function longint expected_step();
      schedule s;
      s = current();
      return s.m0 + next_k * s.h;
    endfunction

    function void tick(longint t, bit mod_valid, bit mod_half);
      schedule s;
      longint e;
      if (!started) begin
        if (mod_valid) begin
          first_step_delay = t - release_t;
          s = new();
          s.m0 = t;
          s.n = mod_n;
          s.h = longint'(mod_n / 2) * FRAME;
          s.latency = latency;
          s.blank = blank;
          s.epoch0 = 0;
          s.cancel_b = -1;
          plans.delete();
          plans.push_back(s);
          started = 1;
          next_k = 1;
          mod_steps = 1;
          if (mod_half != 0) fail($sformatf("t=%0d first mod step has half %0d", t, mod_half));
        end
        return;
      end
      s = current();
      if (restart_pending && t == restart_e) begin
        schedule r;
        longint j_cancel;
        j_cancel = (t - s.m0) / (2 * s.h);
        s.cancel_b = s.b0() + j_cancel * 2 * s.h;
        r = new();
        r.n = mod_n;
        r.h = longint'(mod_n / 2) * FRAME;
        r.latency = latency;
        r.blank = blank;
        r.m0 = t + ((s.latency > latency) ? (s.latency - latency) : 0);
        r.epoch0 = s.epoch0 + j_cancel;
        r.cancel_b = -1;
        plans.push_back(r);
        if (plans.size() > 2) void'(plans.pop_front());
        restart_pending = 0;
        next_k = 0;
        s = r;
      end
      e = expected_step();
      if (mod_valid) begin
        mod_steps++;
        if (t != e) fail($sformatf("t=%0d mod step, expected at %0d", t, e));
        else if (mod_half != (next_k % 2)) fail($sformatf("t=%0d mod step half %0d, expected %0d", t, mod_half, next_k % 2));
        if (t >= e) next_k++;
      end else if (t == e) begin
        fail($sformatf("t=%0d missing mod step %0d", t, next_k));
        next_k++;
      end
    endfunction

    // next period start at the port (m of an even half) strictly after t
    function longint next_period_start(longint t);
      schedule s;
      longint j;
      s = current();
      j = (t - s.m0) / (2 * s.h) + 1;
      if (t < s.m0) j = 0;
      return s.m0 + j * 2 * s.h;
    endfunction

    function longint next_boundary(longint t);
      return next_period_start(t - current().latency) + current().latency;
    endfunction

    function void mod_n_written(int value, longint t_request, longint t_response);
      longint start;
      if (!started) fail("MOD_N written before the sequencer started (bench timing)");
      start = next_period_start(t_request);
      if (start <= t_response) fail($sformatf("MOD_N write %0d..%0d spans a period start (bench timing)", t_request, t_response));
      mod_n = value;
      if (!restart_pending) begin
        restart_pending = 1;
        restart_e = start;
      end
    endfunction

    function flags_t classify(longint t);
      flags_t f;
      f = '{default: 0};
      for (int i = plans.size() - 1; i >= 0; i--) begin
        schedule s;
        longint k;
        longint j;
        longint bk;
        longint b2j;
        s = plans[i];
        if (t < s.b0()) continue;
        k = (t - s.b0()) / s.h;
        j = k / 2;
        b2j = s.b0() + j * 2 * s.h;
        if (s.cancel_b >= 0 && b2j >= s.cancel_b) return f;
        bk = s.b0() + k * s.h;
        f.active = 1;
        f.half = k[0];
        f.first = t < b2j + FRAME;
        f.last = t >= b2j + 2 * s.h - FRAME;
        f.blank = t < bk + s.blank;
        f.fresh = (j == 0);
        f.period = s.epoch0 + j;
        f.epoch = int'(f.period % 8);
        f.scale = scale_of(s.n);
        return f;
      end
      return f;
    endfunction

    // acceptance epoch seen at edge h: the first period that starts at or after h + LATENCY
    function int stamp(longint h);
      schedule s;
      longint target;
      s = current();
      for (int i = plans.size() - 1; i >= 0; i--) begin
        if (plans[i].m0 <= h) begin
          s = plans[i];
          break;
        end
      end
      target = h + s.latency;
      foreach (plans[i]) begin
        schedule p;
        longint j;
        p = plans[i];
        j = 0;
        if (target > p.b0()) j = (target - p.b0() + 2 * p.h - 1) / (2 * p.h);
        if (p.cancel_b < 0 || p.b0() + j * 2 * p.h < p.cancel_b) begin
          if (i == plans.size() - 1 && restart_pending && p.m0 + j * 2 * p.h >= restart_e)
            return int'((p.epoch0 + (restart_e - p.m0) / (2 * p.h)) % 8);
          return int'((p.epoch0 + j) % 8);
        end
      end
      return 0;
    endfunction

    // registers written over the ring

    function void register_written(int node, int offset, int value, longint t_request, longint t_response);
      if (node == 0) begin
        case (offset)
          0: mod_n_written(value, t_request, t_response);
          1: latency = value & 12'hfff;
          2: blank = value & 12'hfff;
          default: ;
        endcase
      end else if (node <= 4) begin
        case (offset)
          0: threshold[node - 1] = value & 16'hffff;
          1: clamp[node - 1] = value & 16'hffff;
          2: avg_shift[node - 1] = value & 7;
          3: k_floor[node - 1] = value & 16'hffff;
          default: ;
        endcase
      end
    endfunction

    function void df_begin(int address, int value);
      df_pending[address] = 1;
      df_value[address] = value & 16'hffff;
      foreach (cand[address][i]) cand[address][i].df_done = 0;
    endfunction

    function void df_end(int address);
      foreach (cand[address][i]) begin
        tone_state c;
        c = cand[address][i];
        if (!c.df_done) begin
          c.df = df_value[address];
          c.seeded = 0;
          c.df_done = 1;
        end
      end
      df_pending[address] = 0;
      merge(address);
    endfunction

    // a CLAMP write lands somewhere between request and response, so each tone of the partition
    // follows both values until then, and a period end may use the old value before its issue and the new one at it
    function void clamp_begin(int node, int value);
      clamp_pending[node - 1] = 1;
      clamp_next[node - 1] = value & 16'hffff;
    endfunction

    function void clamp_end(int node);
      int part;
      part = node - 1;
      if (!clamp_pending[part]) return;
      clamp[part] = clamp_next[part];
      clamp_pending[part] = 0;
      for (int a = part * 512; a < part * 512 + 512; a++) begin
        foreach (cand[a][n]) cand[a][n].clamp_new = 0;
        merge(a);
      end
    endfunction

    function int clamp_for(tone_state c, int part);
      return (clamp_pending[part] && c.clamp_new) ? clamp_next[part] : clamp[part];
    endfunction


    // lane datapath

    function void issue_check(tone_state c, int part, longint t);
      if (c.st == IDLE && c.seeded && c.km != 0 && c.acc != 0 && magnitude(c.acc) >= threshold[part]) begin
        c.st = PEND;
        c.delta = clampd(c.acc, clamp_for(c, part));
        c.offered = t;
        offers++;
      end
    endfunction

    function void accumulate(tone_state c, flags_t f, int i, int q);
      int x;
      int y;
      x = f.blank ? 0 : (i >>> f.scale);
      y = f.blank ? 0 : (q >>> f.scale);
      if (f.first) begin
        c.sum_ip = 0;
        c.sum_qp = 0;
        c.sum_im = 0;
        c.sum_qm = 0;
      end
      if (!f.half) begin
        c.sum_ip = wrap16(c.sum_ip + x);
        c.sum_qp = wrap16(c.sum_qp + y);
      end else begin
        c.sum_im = wrap16(c.sum_im + x);
        c.sum_qm = wrap16(c.sum_qm + y);
      end
    endfunction

    function void period_end(tone_state c, flags_t f, int part, longint t, bit clamp_changes = 0);
      int m_i;
      int m_q;
      int d_i;
      int d_q;
      bit unseeded;
      bit out;
      c.streamed = 0;
      m_i = (c.sum_ip + c.sum_im) >>> 1;
      m_q = (c.sum_qp + c.sum_qm) >>> 1;
      d_i = (c.sum_ip - c.sum_im) >>> 1;
      d_q = (c.sum_qp - c.sum_qm) >>> 1;
      unseeded = f.fresh || !c.seeded;
      out = (c.st == WAIT) || (c.st == SENT && c.ep != f.epoch);

      if (unseeded && !out) begin
        if (c.st == SENT && !c.can) c.acc = c.acc - clampd(c.acc, clamp_for(c, part));
        c.st = IDLE;
        c.can = 0;
        c.db_i = d_i;
        c.db_q = d_q;
        c.mean_i = m_i;
        c.mean_q = m_q;
        normalize(c.db_i, c.db_q, c.df, k_floor[part], c.km, c.ke);
        c.seeded = 1;
      end else if (unseeded) begin
        if (!c.can) begin
          c.acc = c.acc - clampd(c.acc, clamp_for(c, part));
          c.can = 1;
        end
        c.seeded = 0;
      end else if (out) begin
      end else if (c.km == 0) begin
        c.db_i = average(c.db_i, d_i, avg_shift[part]);
        c.db_q = average(c.db_q, d_q, avg_shift[part]);
        normalize(c.db_i, c.db_q, c.df, k_floor[part], c.km, c.ke);
        if (c.st == SENT) c.ep = (f.epoch + 1) % 8;
      end else begin
        int shift;
        int acc_old;
        shift = project(sat16(longint'(m_i) - c.mean_i), sat16(longint'(m_q) - c.mean_q), c.db_i, c.db_q, c.km, c.ke);
        projections++;
        acc_old = c.acc;
        c.acc = sat26(longint'(c.acc) + shift);
        c.mean_i = m_i;
        c.mean_q = m_q;
        c.db_i = average(c.db_i, d_i, avg_shift[part]);
        c.db_q = average(c.db_q, d_q, avg_shift[part]);
        normalize(c.db_i, c.db_q, c.df, k_floor[part], c.km, c.ke);
        if (c.st == SENT) begin
          c.st = IDLE;
          c.streamed = sat16(longint'(shift) + clampd(acc_old, clamp_for(c, part)));
        end else begin
          c.streamed = sat16(shift);
        end
        // the period end's own issue check runs on the K it just used
        if (clamp_changes) c.clamp_new = 1;
        if (c.st == IDLE && c.acc != 0 && magnitude(c.acc) >= threshold[part]) begin
          c.st = PEND;
          c.delta = clampd(c.acc, clamp_for(c, part));
          c.offered = t;
          offers++;
        end
      end
      if (clamp_changes) c.clamp_new = 1;
    endfunction

    function void merge(int address);
      tone_state kept[$];
      foreach (cand[address][i]) begin
        tone_state c;
        bit same;
        c = cand[address][i];
        same = 0;
        foreach (kept[j]) begin
          if (kept[j].same_as(c)) begin
            if (kept[j].st != c.st) kept[j].st = PEND;
            if (!c.clamp_new) kept[j].clamp_new = 0;
            same = 1;
          end
        end
        if (!same) kept.push_back(c);
      end
      cand[address] = kept;
      if (kept.size() > max_candidates) max_candidates = kept.size();
    endfunction

    // a sent delta is recorded in a slot of its tone: SENT, stamped with the slot's acceptance epoch
    function void record(int address, longint t);
      foreach (cand[address][n]) begin
        tone_state c;
        c = cand[address][n];
        if (c.record_from >= 0 && t >= c.record_from) begin
          c.st = SENT;
          c.ep = stamp(t);
          c.record_from = -1;
        end
      end
    endfunction

    function void sample(longint t, int lane, int tone, int i, int q, flags_t f);
      int address;
      int part;
      tone_state next[$];
      address = lane * 256 + tone;
      part = lane / 2;
      record(address, t);
      if (clamp_pending[part]) begin
        tone_state both[$];
        foreach (cand[address][n]) begin
          both.push_back(cand[address][n]);
          if (!cand[address][n].clamp_new) begin
            tone_state later;
            later = cand[address][n].copy();
            later.clamp_new = 1;
            both.push_back(later);
          end
        end
        cand[address] = both;
      end
      if (!f.active || !f.last) begin
        foreach (cand[address][n]) begin
          if (f.active) accumulate(cand[address][n], f, i, q);
          issue_check(cand[address][n], part, t);
        end
        if (clamp_pending[part]) merge(address);
        return;
      end

      period_ends++;
      foreach (cand[address][n]) begin
        tone_state c;
        tone_state forks[$];
        c = cand[address][n];
        accumulate(c, f, i, q);
        if (c.st == PEND) begin
          tone_state taken;
          taken = c.copy();
          taken.st = WAIT;
          c.st = IDLE;
          forks.push_back(taken);
          forks.push_back(c);
          branches++;
        end else begin
          forks.push_back(c);
        end
        foreach (forks[k]) begin
          tone_state g;
          tone_state g_mid;
          bit changes;
          g_mid = null;
          if (clamp_pending[part] && !forks[k].clamp_new) g_mid = forks[k].copy();
          for (int mid = 0; mid < 2; mid++) begin
            if (mid == 1 && g_mid == null) break;
            g = (mid == 0) ? forks[k] : g_mid;
            changes = (mid == 1);
            if (df_pending[address] && !g.df_done) begin
              tone_state early;
              df_meetings++;
              early = g.copy();
              early.df = df_value[address];
              early.seeded = 0;
              early.df_done = 1;
              period_end(early, f, part, t, changes);
              next.push_back(early);
              period_end(g, f, part, t, changes);
              g.df = df_value[address];
              g.seeded = 0;
              g.df_done = 1;
              next.push_back(g);
            end else begin
              period_end(g, f, part, t, changes);
              next.push_back(g);
            end
          end
        end
      end
      // states that merge may still have streamed different values
      foreach (next[n]) begin
        update_t[address].push_back(t);
        update_v[address].push_back(next[n].streamed);
      end
      cand[address] = next;
      merge(address);
      if (cand[address].size() > MAX_CANDIDATES)
        fail($sformatf("t=%0d tone %0d has %0d possible states (bench cannot follow)", t, address, cand[address].size()));
    endfunction

    // a delta left the retune port at edge h
    function bit sent(int address, int delta, longint h, output longint wait_cycles);
      tone_state kept[$];
      wait_cycles = 0;
      foreach (cand[address][n]) begin
        tone_state c;
        c = cand[address][n];
        if ((c.st == PEND || c.st == WAIT) && c.record_from < 0 && c.delta == delta) begin
          c.st = WAIT;
          c.record_from = h + D_REC;
          wait_cycles = h - c.offered;
          kept.push_back(c);
        end
      end
      if (kept.size() == 0) begin
        string states;
        states = "";
        foreach (cand[address][n]) states = {states, " {", cand[address][n].show(), "}"};
        fail($sformatf("t=%0d delta %0d for tone %0d (p%0d lane %0d tone %0d) not expected; model:%s",
                       h, delta, address, address / 512, (address / 256) % 2, address % 256, states));
        return 0;
      end
      cand[address] = kept;
      merge(address);
      sent_count++;
      if (wait_cycles > max_wait) max_wait = wait_cycles;
      return 1;
    endfunction

    // possible streamed values of a tone at a beat read at or after edge read and presented at edge p
    function bit stream_allows(int address, int value, longint read, longint p, output string seen);
      longint limit;
      longint base;
      bit ok;
      limit = read - stream_window;
      base = -1;
      foreach (update_t[address][i]) if (update_t[address][i] <= limit) base = update_t[address][i];
      while (update_t[address].size() > 0 && update_t[address][0] < base) begin
        void'(update_t[address].pop_front());
        void'(update_v[address].pop_front());
      end
      ok = (base < 0) && (value == 0);
      seen = (base < 0) ? "0" : "";
      foreach (update_t[address][i]) begin
        if (update_t[address][i] <= p) begin
          if (update_v[address][i] == value) ok = 1;
          seen = {seen, $sformatf(" %0d@%0d", update_v[address][i], update_t[address][i])};
        end
      end
      return ok;
    endfunction


    // tones still owing a delta that every possible state agrees on
    function int owing(longint t, longint older_than, bit report);
      int count;
      count = 0;
      for (int a = 0; a < TONES; a++) begin
        bit all_pending;
        all_pending = 1;
        foreach (cand[a][n])
          if (!(cand[a][n].st == PEND || cand[a][n].st == WAIT) || cand[a][n].record_from >= 0 || t - cand[a][n].offered < older_than)
            all_pending = 0;
        if (all_pending) begin
          count++;
          if (report) fail($sformatf("t=%0d tone %0d offered delta %0d at %0d, never sent", t, a, cand[a][0].delta, cand[a][0].offered));
        end
      end
      return count;
    endfunction




    function int k_mantissa(int address);
      return cand[address][0].km;
    endfunction

  endclass

endpackage
